# The die tracker's hunks of the grade's patch from FIRST_LINE of the old file on
/^diff / {
    in_file = ($0 ~ /\/die_tracker\.sv$/)
    in_hunk = 0
    if (in_file) print
    next
}
!in_file { next }
/^@@ / {
    split($2, range, ",")
    keep = (-range[1] >= FIRST_LINE)
    in_hunk = 1
}
!in_hunk || keep { print }

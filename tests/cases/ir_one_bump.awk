# Keeps the feed points of the first bump of each net in a bump file and drops the others

/^(VDD|VSS) = \[$/ {
    in_list = 1
    first = 1
    print
    next
}

in_list && /^\]$/ {
    in_list = 0
    print
    next
}

# A bump's feed points lie under its 16 um pad, and the nearest bump of the same net is 70 um away.
in_list {
    split($0, fields, /[][", ]+/)
    x = fields[3] + 0
    y = fields[4] + 0
    if (first) {
        bump_x = x
        bump_y = y
        first = 0
    }
    if (x - bump_x <= 16 && bump_x - x <= 16 && y - bump_y <= 16 && bump_y - y <= 16) {
        print
    }
    next
}

{ print }

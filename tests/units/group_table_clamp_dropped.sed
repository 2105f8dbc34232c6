# C's critical flag compares the request's slack with the old critical slack without the clamp at zero
s/return ~old_late & (request_late ? (deadline != now) : difference_negative(request_deadline, deadline));/return (request_late ^ old_late) ? request_late : difference_negative(request_deadline, deadline);/

# The event stage pins a late queue also when its minimum equals the time base
s/pinned = late & ~queue_difference\[11\] & (queue_deadline != base);/pinned = late \& ~queue_difference[11];/

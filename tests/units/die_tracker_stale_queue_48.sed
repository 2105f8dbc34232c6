# Sign-off's mutant 23 of the grade: the stale flag of queue 48 (die 12, plane 0) is never set
s/^      minimum_stale <= stale_next;$/      minimum_stale <= stale_next \& ~(QUEUES'(1) << 48);/

s/^  assign queue_event_die = w_queue\[QUEUE_BITS-1:PLANE_BITS\];$/  assign queue_event_die = w_queue[QUEUE_BITS-1:PLANE_BITS] | DIE_BITS'(24);/

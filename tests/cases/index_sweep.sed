s/(sweep_round_robin == QUEUE_BITS'(QUEUES - 1))/(sweep_round_robin == QUEUE_BITS'(127))/

s/^      restore_fire <= status_capture & (restore_countdown == 2'd1);$/      restore_fire <= 1'b0;/

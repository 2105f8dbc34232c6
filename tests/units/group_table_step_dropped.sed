# U's old group slack less one is the slack itself, so a tick leaves the slack handed to W a step behind
s/assign old_group_slack_less = u_follows ? w_group_slack - 12'd1 : u_old.group_deadline + ~previous_now;/assign old_group_slack_less = u_follows ? w_group_slack - 12'd1 : u_old.group_deadline - previous_now;/

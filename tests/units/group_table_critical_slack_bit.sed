# Sign-off's mutant 25 of the grade: bit 10 of the old critical slack that U hands to W reads 0
s/^  assign old_critical_slack = u_follows ? w_critical_slack : u_old.critical_deadline - previous_now;$/  assign old_critical_slack = (u_follows ? w_critical_slack : u_old.critical_deadline - previous_now) \& ~12'h400;/

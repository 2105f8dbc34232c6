# Coverage exclusions, each with the reason that no input reaches the code

[[coverage.exclude]]
module = "die_tracker"
text = ["default: begin"]
reason = "a die's state is a 3-bit code that reset sets to DIE_IDLE and every case item moves to one of the five named states, so the three spare codes and this default item are never reached"

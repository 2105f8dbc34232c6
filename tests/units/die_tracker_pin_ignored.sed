# The event stage compares an event with a pinned queue by the queue's difference alone
s/^                        & ~event_queue_pinned & (~event_after_event | less(event_slack, event_prior_slack));$/                        \& (~event_after_event | less(event_slack, event_prior_slack));/

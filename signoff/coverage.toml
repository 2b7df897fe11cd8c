# Coverage exclusions: branches that no input sequence at the ports reaches

[[coverage.exclude]]
module = "pme_ingress"
text = ["if (store_beat) resolved_end <= unresolved ? allocate_pointer : allocate_after;"]
reason = "a stored beat either closes its TLP (store_close) or leaves it open and still storing (state_next ACTIVE with storing_next), and both set unresolved, so the allocate_after arm under store_beat is never taken"

[[coverage.exclude]]
module = "pme_pm_engine"
text = ["default: begin"]
reason = "mode holds only the seven codes of mode_t: reset loads WAKING and every arm of the case assigns one of the seven, so code 7 never occurs"

onebank      the scrub takes a flow-state port by force after a visit has been kept out for 16 cycles and holds the enqueue (bank 0 busy: 1,860 of 2,000 and 3,386 of 3,584 moved; steady_bank and steady_order: 958 and 962 per mille enqueued, ingress_ready low in 100 and 90 cycles a port)
scrub_bound  the scrub takes ports by force with V standing still

age_bank  release 1.3's scrub takes a flow-state port by force once V has moved 2^45 since its previous pass began, and with bank 0 busy in every cycle each forced access holds the enqueue (ingress_ready low in 9,643 of 285,396 offers, no tag misread)

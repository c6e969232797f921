# the crossings that ECO 2 (tile abort) adds, in every configuration of the final revision's function
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.abort_request", "reg_port.abort_ack"]
reason = "the abort request and its acknowledge form a four-phase handshake, each a level held until the other side's synchronized answer, and each with its own two-flop synchronizer; the core acts once on the rising edge of the synchronized request"

# CROSSINGS

# configuration handshake, ring_clk to pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.src_req", "u_cfg_cdc.dst_ack", "pix_cfg_pending"]
reason = "req, ack and pull of the four-phase configuration handshake are levels held until answered, each through its own sync_2ff (pix_cfg_pending is the pixel side's pull)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.stage2"]
to = ["u_cfg_cdc.u_running_sync.stage1"]
reason = "the pixel side samples the ring side's synchronized reset through a sync_2ff, so that it commits no copy from a transfer that a ring reset cut short"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.src_hold"]
to = ["u_cfg_cdc.dst_stage"]
reason = "CONTROL and the EPS registers are held from req until ack returns, and the staging copy loads only when the synchronized req rises"

# status handshake, pix_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.src_req", "u_status_cdc.dst_ack", "u_status_cdc.dst_pending"]
reason = "req, ack and pull of the four-phase status handshake are levels held until answered, each through its own sync_2ff (dst_pending is the ring side's pull)"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_reset.stage2"]
to = ["u_status_cdc.u_running_sync.stage1"]
reason = "the ring side samples the pixel side's synchronized reset through a sync_2ff, so that it commits no copy from a transfer that a pixel reset cut short"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.src_hold"]
to = ["u_status_cdc.dst_stage"]
reason = "stripe in progress, STRIPES and DROPPED are held from req until ack returns, and the staging copy loads only when the synchronized req rises"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n"]
to = ["u_pix_reset.stage1"]
reason = "pix_rst_n is asynchronous and is sampled by the two flops of its reset synchronizer for both assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "ring_rst_n is asynchronous and is sampled by the two flops of its reset synchronizer for both assertion and release"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["pix_rst_n", "ring_rst_n"]
reason = "test_mode bypasses both reset synchronizers, so scan drives each domain's reset straight from its pin, timed as an input of its own clock, while every flop takes its scan input"

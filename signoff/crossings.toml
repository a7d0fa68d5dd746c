# Clock-domain crossings of the reconciler and their schemes

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous pin, inverted into its own two-flop synchronizer on core_clk and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous pin, inverted into its own two-flop synchronizer on link_clk and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous pin, inverted into its own two-flop synchronizer on cfg_clk and applied synchronously"

# Reset status between domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_core_reset_to_link.stage1", "u_core_reset_to_cfg.stage1"]
reason = "synchronized core reset seen as a level on link_clk and cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset_sync.stage2"]
to = ["u_link_reset_to_core.stage1"]
reason = "synchronized link reset seen as a level on core_clk, where it flushes the lanes"

# Lane FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_lane[*].u_fifo.g_write_sync[*].u_sync.data_in"]
reason = "Gray write pointer, one bit changes per link_clk write"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_lane[*].u_fifo.g_read_sync[*].u_sync.data_in"]
reason = "Gray read pointer, one bit changes per core_clk read"

# Link side handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_lane[*].flush_ack"]
reason = "flush acknowledge level, high through a core reset and a lane flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_lane[*].u_receiver.limit_toggle"]
reason = "toggle that flips with each new held copy of the credit limit"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_lane[*].u_receiver.credit_limit"]
to = ["u_ingress.g_lane[*].u_receiver.limit"]
reason = "held copy of the credit limit, loaded on link_clk when the synchronized toggle moves and in the cycle after a link reset"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level"]
reason = "request level, held high until the synchronized acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.acknowledge_level"]
reason = "acknowledge level, held high until the synchronized request falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_write", "u_cfg_port.access_address", "u_cfg_port.access_wdata"]
reason = "access held on cfg_clk from the request's rise until the acknowledge, used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.access_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data held while the acknowledge level is high, loaded on cfg_clk by the synchronized acknowledge"

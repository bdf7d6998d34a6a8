# Ports, inserted scan and crossings of both levels, the same for the base layout and for each
# metal-only change. The modes and macros of each level stand in its own file.

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# port control, on core_clk like the crossbar
[[timing.port]]
name = "stop_ack"
output_ns = [0.0, 4.9]

[[timing.port]]
name = "link_up"
output_ns = [0.0, 4.9]

# test ports: static or unused in functional mode
[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.9]

# scan shift at 25 MHz: test ports as the register port, functional ports as in func
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "pcs_rx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "pcs_tx_*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops, stitches the chains and gates each chain's end with test_mode"

# port disable request
[[crossing]]
scheme = "synchroniser"
from = ["stop_req"]
reason = "port disable request from outside, synchronized on the free-running core clock"

# elastic fifo between rx_clk and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray"]
reason = "write pointer in Gray code, so one bit changes for each write, and each bit has its own two-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.rd_gray"]
reason = "read pointer in Gray code, so one bit changes for each read, and each bit has its own two-flop synchronizer on rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
to = ["u_rx_fifo.fifo_data", "u_rx_fifo.fifo_type"]
reason = "an entry is read only below the synchronized write pointer, two core cycles or more after rx_clk wrote it, and is not written again until the synchronized read pointer has passed it. The entries have no reset, so an rx reset never changes one that the read side is taking"

# rx activity and the reset bridges
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_frontend.activity"]
reason = "activity toggle, inverted every second rx_clk cycle, for loss of clock detection in the link monitor"

[[crossing]]
scheme = "reset"
from = ["u_rx_frontend.u_rx_reset.release_n"]
reason = "rx in reset, bridged into the link monitor, which asserts at once and releases through two core_clk flops"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.link_hold"]
reason = "link hold, bridged into the rx frame path, which asserts at once and releases through two rx_clk flops"

# register request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
reason = "request level of the four-phase handshake, synchronized on the free-running core clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_we", "u_reg_port.req_addr", "u_reg_port.req_wdata"]
to = ["u_csr.access_we", "u_csr.access_addr", "u_csr.access_wdata"]
reason = "request fields, loaded before the request level rises and held until the acknowledge has been seen, also through a reg reset. The core takes them when the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_level"]
reason = "acknowledge level of the four-phase handshake, synchronized on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_err"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_err"]
reason = "read data and error, loaded before the acknowledge level rises and held until the request falls. The register port takes them when the synchronized acknowledge rises. They have no reset, so a core reset never changes them while that acknowledge is crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.core_available", "u_clock_ctrl.core_running"]
reason = "levels that tell the register port that the core takes accesses and that it is out of reset, each through its own two-flop synchronizer on reg_clk"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and releases through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode passes each reset port straight to its domain"

# Link controller limits after the netlist drop

kind = "block"
kit = "asap7"
cells = 45000

[timing]
# One shift period, the bound on the deselected D pins in shift mode
max_delay_ns = 10

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan outputs in functional mode
# A chain's last register drives its scan-out port in every mode, and in
# functional mode the port is timed on the core clock, whatever the register's
# clock. The port is read only while shifting.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs are read only while shifting, and the tester ignores them in functional mode"

# Reset synchronizers: asynchronous assertion, release on the domain's clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes = ["func"]
reason = "each reset port reaches only the asynchronous clears of reset synchronizers, whose outputs are registers on their own clocks"

# Gray pointers, toggles, handshakes, the domains' reset status and the lock status
[[crossing]]
scheme = "synchroniser"
from = ["u_ack.ack_gray_reg", "u_ack.expected_gray_reg", "u_ack.nak_gray_reg",
  "u_cfg.broadcast_q_reg", "u_cfg.snapshot_q_reg",
  "u_control_fifo.publish_gray_q_reg", "u_control_fifo.read_gray_q_reg",
  "u_rx_fifo.publish_gray_q_reg", "u_rx_fifo.read_gray_q_reg",
  "u_tx_fifo.publish_gray_q_reg", "u_tx_fifo.read_gray_q_reg",
  "u_rx_port.broadcast_ack_reg", "u_rx_port.snapshot_ack_reg",
  "u_tx_port.broadcast_ack_reg", "u_tx_port.snapshot_ack_reg",
  "u_rx_reset.sync_q_reg[1]", "u_tx_reset.sync_q_reg[1]",
  "u_link_reset.request_q_reg", "u_link_reset.acknowledge_q_reg",
  "u_rx_fifo_reset.request_q_reg", "u_rx_fifo_reset.acknowledge_q_reg",
  "u_tx_fifo_reset.request_q_reg", "u_tx_fifo_reset.acknowledge_q_reg", "u_deskew.locked_q_reg",
  "u_rx_fifo_reset.lead_reset_q_reg", "u_tx_fifo_reset.lead_reset_q_reg"]
reason = "Gray-coded FIFO and window pointers; request toggles, each issued only once both acknowledges of the one before have returned, and their acknowledges; the request and acknowledge of each crossing reset, each held until the other side has answered, and its leading side's reset, held until the acknowledge has fallen; and each domain's reset state and the lane lock status; each through a two-stage synchronizer"

# Words that a synchronized pointer or toggle qualifies
[[crossing]]
scheme = "qualified"
from = ["u_control_fifo.mem[*]_reg", "u_rx_fifo.mem[*]_reg", "u_tx_fifo.mem[*]_reg"]
reason = "FIFO words are read only after the synchronized Gray write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.shadow_q_reg"]
to = ["u_tx_port.config_value_reg"]
reason = "the configuration shadow is held while a synchronized broadcast toggle loads it, except across a core reset, which returns it to the reset configuration and broadcasts that again once the load in flight is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port.snapshot_reg", "u_tx_port.snapshot_reg"]
to = ["u_cfg.copy_q_reg"]
reason = "the counter snapshots are held while a synchronized acknowledge copies them"


# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and clock-gate test enables are stitched into the placed block"

[[mode]]
name = "func"
sdc = ["tests/cases/link/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/link/sdc/shift.sdc"]

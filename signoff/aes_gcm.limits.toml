# AES-GCM engine limits

kind = "block"
kit = "asap7"
cells = 25000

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

# Reset synchronizers: asynchronous catch, assertion and release on the domain's clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "key_rst_n"]
modes = ["func"]
reason = "each reset port clears only the catch stages of its reset synchronizers, and their AND only those of the hand-over's crossing reset on clk. Every other register sees a reset through two plain stages on its own clock, so the reset asserts and releases at that clock's edges"

# Key hand-over toggles and its crossing-reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_key_port.request_q_reg", "acknowledge_q_reg",
  "u_link_reset.request_q_reg", "u_link_reset.acknowledge_q_reg"]
reason = "the request and acknowledge toggles of the key hand-over and the request and acknowledge levels of its crossing reset, each through a two-stage synchronizer. Each changes only after the other side has answered its last change, except that the crossing reset clears the toggles on both sides while the core side is held in reset"

# Key word that the synchronized request qualifies
[[crossing]]
scheme = "qualified"
from = ["u_key_port.key_q_reg"]
to = ["u_schedule.window_q_reg"]
reason = "the key register is held from before the request toggles until the acknowledgement returns, and the core copies it only on a synchronized request"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and clock-gate test enables are stitched into the placed block"

[[mode]]
name = "func"
sdc = ["tests/cases/aes_gcm/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/aes_gcm/sdc/shift.sdc"]

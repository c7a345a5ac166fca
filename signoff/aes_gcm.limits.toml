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

# Reset synchronizers: asynchronous assertion, release on the domain's clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "key_rst_n"]
modes = ["func"]
reason = "each reset port, and their AND for the hand-over, enters its domain through a reset synchronizer"

# Key hand-over toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_key_port.request_q_reg", "acknowledge_q_reg"]
reason = "the request and acknowledge toggles of the key hand-over, each through a two-stage synchronizer"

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

# Link controller limits

kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 2.5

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

# Reset synchronizers: asynchronous assertion, release on the domain's clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes = ["func"]
reason = "each reset port enters its domains through a reset synchronizer"

# In shift mode test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes = ["shift"]
reason = "test mode routes each reset port around its synchronizer, and the tester holds the resets while shifting"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and clock-gate test enables are stitched into the placed block"

# Lockup latches between chain segments of different clocks or edges
[[allow]]
what = "latch"
names = ["ks_lockup_*"]
reason = "lockup latches hold the last bit of a segment for the next clock or edge while shifting"

[[mode]]
name = "func"
sdc = ["tests/cases/link/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/link/sdc/shift.sdc"]

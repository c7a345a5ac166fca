# Link controller sign-off

include = ["signoff/link.limits.toml", "signoff/link.$size.toml", "signoff/link.$scan.toml"]
name = "link-$size-$branch"
design = "signoff/link.design.json"

# The block's size, its branch folder and the scan insertion that made it
[vars]
size = "full"
branch = "baseline"
scan = "baseline"
build = "build"

[files]
synth = "$build/link-$size/start/synth.v"
odb = "$build/link-$size/$branch/6_final.odb"
gds = "$build/link-$size/$branch/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

# Write data above the widest register field
[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
  "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no configuration field reaches above bit 24 of a register write"

# Tests beyond the twelve runs that design.json may list
[[extra_bench]]
top = "link_tb"
files = ["tests/cases/link/tb/link_tb.sv"]
inc = ["tests/cases/link/tb/link_bench.svh"]
plusargs = ["+test=cfg_broadcast +seed=1", "+test=replay_restart +seed=1", "+test=align_lower +seed=1",
  "+test=channel_enable +seed=1", "+test=reset_pulses +seed=1", "+test=reset_edges +seed=1",
  "+test=reset_packet +seed=1", "+test=reset_double +seed=1"]

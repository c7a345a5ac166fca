# Link controller sign-off

include = ["signoff/link.limits.toml", "signoff/link.$scan.toml"]
name = "link-$branch"
design = "signoff/link.design.json"

# The block's size and branch folder, and the scan insertion that made it
[vars]
block = "link-full"
branch = "baseline"
scan = "baseline"

[files]
synth = "build/$block/start/synth.v"
odb = "build/$block/$branch/6_final.odb"
gds = "build/$block/$branch/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

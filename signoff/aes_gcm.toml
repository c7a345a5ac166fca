# AES-GCM engine sign-off

include = ["signoff/aes_gcm.limits.toml", "signoff/aes_gcm.$size.toml", "signoff/aes_gcm.$scan.toml"]
name = "aes_gcm-$size-$branch"
design = "signoff/aes_gcm.design.json"

# The block's size, its branch folder and the scan insertion that made it
[vars]
size = "full"
branch = "baseline"
scan = "baseline"
build = "build/aes_gcm"

[files]
synth = "$build/link-$size/start/synth.v"
odb = "$build/link-$size/$branch/6_final.odb"
gds = "$build/link-$size/$branch/6_final.gds"

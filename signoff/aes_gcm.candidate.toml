# AES-GCM engine, kupang-scan stitching

[[allow]]
what = "latch"
names = ["ks_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for the next clock or edge while shifting"

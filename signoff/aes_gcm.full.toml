# AES-GCM engine, full size

# Every port is used at full size, so nothing more is allowed here.

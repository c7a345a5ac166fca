# AES-GCM engine, stock scan insertion

# The stock scan insertion adds no lockup latches, so nothing is allowed here.

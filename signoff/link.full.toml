# Link controller, full size

# Every read-data bit is driven at full size, so nothing more is allowed here.

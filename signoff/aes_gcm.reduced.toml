# AES-GCM engine, reduced size

# The reduced size uses every port too, so nothing more is allowed here.

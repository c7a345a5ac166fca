"""kupang-scan: placement-aware scan stitching for ASAP7 blocks."""

__version__ = "1.0.0"

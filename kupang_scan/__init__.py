"""kupang-scan: placement-aware scan stitching for ASAP7 blocks."""

__version__ = "2.0.0"

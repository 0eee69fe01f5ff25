# =============================================================================
# __init__.py  Reference model of the time-pickoff engine
# =============================================================================
"""Bit-true reference model: word formats (words) and one partition (part)."""

from . import words, part  # noqa: F401

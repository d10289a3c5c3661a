"""Bit-exact model of the chest channel estimator."""

from . import arith, block, capture, casefiles, constants, despread, dft, lane, phase, readout  # noqa: F401

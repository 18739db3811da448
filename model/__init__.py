# ============================================================================
# __init__.py : reference model of the receive front end
# ============================================================================

"""Bit-exact reference model of the Sheetflood-RXFE receive front end.

The stimulus recipe, the receive chain, the spectrum path and the sync
control are modelled from the specification, and ``python3 -m model.cases``
writes the case tables and expected results in tests/cases/.
"""

RTL freeze
==========

The RTL is frozen as both levels' first full sign-off runs were built from it (records *Head to GDS and its first full sign-off run* and *Top on the head's final views, and its first full sign-off run with the heads' layout*). Its last change is commit 6358d72 (``top_regs``: the read-data register is not loaded while the core is in reset, for the failing bench case of record *Read data across a core reset*); before it, commit eb78a22 (the state-memory assertion of ``head_sequencer``). Every file under ``rtl/`` is as it stands at 6358d72.

- ``signoff/rtl_freeze.sha256`` lists the SHA-256 of each of the 20 RTL files. ``make rtl-freeze-list`` writes it (commit 13e22b0).
- ``make rtl-freeze`` fails when a listed file has changed, or when a file has been added to or removed from ``rtl/``. It runs in CI (``make ci``) and in ``make signoff``. In a scratch copy of the tree it failed on a comment appended to ``rtl/top_ring.sv``::

      rtl/top_ring.sv: FAILED
      RTL FREEZE FAIL: an RTL file changed since the freeze

  and on an added ``rtl/extra.sv``::

      RTL FREEZE FAIL: the RTL files are not the frozen list
      0a1
      > rtl/extra.sv

  and passed again once both were undone (``RTL FREEZE PASS: 20 files as frozen``).
- After the freeze, an RTL change needs a reason from a report, a review or a failing test. The commit that makes it writes the list again and names that reason, and a record in this folder gives it.

Outlines measured at the freeze, each a goal in the sign-off configurations:

- head: 216.288 x 144.180 um, die area 31,184.4 um2 (``die_area_um2`` of the head's full run);
- top: die 924.912 x 337.500 um, die area 312,157.8 um2 (``die_area_um2`` of the top's full run).

None of the misses that the two full runs left open calls for an RTL change: they are in routing, timing repair on extracted wires and the clock tree, all of them in the layout flow.

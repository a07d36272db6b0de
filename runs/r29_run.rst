r29: the receive mend with the egress registers led
===================================================

Run r29 continues trial t8 (runs/r28_run.rst) in its build folder,
``/var/cache/jojoba/build/r29/src/build``, with a clean checkout of
``053804b`` and twelve threads. Its stages through placement are copies of
r28's, whose inputs are the same at ``053804b``, so they were skipped by
their checksums. The clock-tree stage ran again, since ``flow/backend.tcl``
gained the egress lead's comment.

``make final`` started at 23:16 UTC on 2026-12-24.

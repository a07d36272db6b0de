r30: the receive mend with trunk groups of 0.36 pF
==================================================

Run r30 continues trial t9 (runs/r29_run.rst) in its build folder,
``/var/cache/jojoba/build/r30/src/build``, with a clean checkout of
``3f60875`` on twelve threads. Its stages through placement are copies of
r28's (a clean clone of ``6e9bcd8``), whose inputs are the same at
``3f60875``, so they were skipped by their checksums. t9's clock-tree stage,
run on three threads, was set aside, and the stage ran again on twelve.

``make final`` started at 23:40 UTC on 2026-12-24.

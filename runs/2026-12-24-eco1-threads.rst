Frozen build at two thread settings
===================================

ECO 1 starts from release 1.1's routed top, and its ``[frozen]`` exceptions
name cells of that database (the 263 cells that the ECO sweeps). Those names
come from synthesis and the layout, whose results depended on the thread
count, which followed ``NUM_CORES``. Since commit e337703 (with 2720d2b for
synthesis) every synthesis and layout step runs on 14 threads, the count
release 1.1 was built with, and ``NUM_CORES`` sets only how many sign-off
checks run side by side.

Run
---

At 2720d2b, from a clean clone with an empty build folder each time:

* ``make views NUM_CORES=4``, 22:31 to 22:36
* ``make views NUM_CORES=8``, 22:36 to 22:40

Both logs show ``NUM_CORES=14`` on each of their 33 calls of the flow. The
release 1.1 build (ff13e3a, ``NUM_CORES=14`` before the pin) stood beside
them.

=====================  ====================================================================
File                   SHA-256, equal in all three builds
=====================  ====================================================================
top ``6_final.def``    ``c04a20607dcc5726f53cf04303d82bfd27e00d88d942a0ececae73d820c7c5d6``
lane ``6_final.def``   ``c63a591970e9fb3ecc5854a668b6a8dacb6b0b91a0edb4e3421f203de24e6c39``
=====================  ====================================================================

Both synthesized netlists were equal byte for byte as well. The GDS files
differ only in the time stamp of their header.

Result
------

The routed top that ECO 1 starts from is the same at any ``NUM_CORES``, so
the names in ``signoff/eco1_frozen.toml`` hold for every build. The names
were committed after this run. ``make check-eco-frozen`` regenerates the
table from each build's ECO report and fails where it differs from the
committed one.

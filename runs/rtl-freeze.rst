RTL freeze
==========

The RTL is frozen at commit ba40153 (the expander's reset input registered at
the boundary). Later RTL changes need a reason from a report, a review finding
or a failing test, and are recorded here with it.

Coverage
--------

``signoff run --only coverage`` at every level, on the frozen RTL, over all
ten bench runs. No exclusion is used. Coverage is part of ``make ci`` from
this point on.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - smc_top
     - 99.7% (1,411 of 1,415)
     - 97.4% (633 of 650)
   * - smc_engine
     - 99.9% (723 of 724)
     - 98.6% (342 of 347)
   * - smc_expander
     - 99.1% (318 of 321)
     - 92.4% (133 of 144)

The lines not reached at the top are the rotation output's saturation in the
engine rotator, the arm of the expander parser's header check that moves to
``MISS_START``, and the parser's ``default`` state arm. Most of the branches
not reached are arms of the parser for malformed reports that end early, which
the ``malformed`` run covers only in part, and the saturation arms of the
engine's rounding. The lists are in ``coverage/uncovered.txt`` of each run.

Outlines
--------

The partition outlines come from the first pass, from the cell and macro area
after the tree and repair at global route, at the specification's
utilization targets. The side is rounded up to the 0.54 um grid and the 0.54
um core margin is added on each side.

.. list-table::
   :header-rows: 1

   * - Level
     - Area at global route (um2)
     - Utilization there
     - Target
     - Frozen outline (um)
   * - smc_engine
     - 6,217
     - 51.2% of 111.24 x 111.24
     - 54%
     - 108.54 x 108.54
   * - smc_expander
     - 5,911
     - 53.9% of 105.30 x 105.30
     - 52%
     - 108.00 x 108.00

The top's outline is derived from the parts by the floorplan stage: two
engines and the expander stacked with two 11.7 um channels and two 10 um
insets in height, and two engines, the bank row and two 11.7 um gaps with two
10 um insets in width. With the frozen partitions this gives 414.18 x 368.82
um (152,757 um2), an aspect ratio of 1.12, against the limit of 1.3.

The settings hold the partition sides as ``DIE_SIDE`` in
``flow/smc_engine.cfg`` and ``flow/smc_expander.cfg``. Two floorplan changes
came with the freeze, both for the top's clock tree: the engine's clock pin
is the first pin on its edge, so it faces the middle of the die in every
orientation, and the north bank row is mirrored top to bottom, so that every
bank's clock pin faces the strip.

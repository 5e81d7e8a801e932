Partition function checks in CI and pending rows by item
========================================================

Coverage and mutants on the partition
-------------------------------------

CI's partition job ran the lock, design and bench checks alone, while the
top's job also ran coverage and mutants. The partition's job in
``tests/ci.sh`` now names the same checks as the top's. We ran it on its own
at f2a86f7, on four cores:

``signoff run signoff/cee_part.toml --only lock,design,bench,coverage,mutants --out build/part_function -j 4``

========== ========= ==================================================================
Check      Time      Result
========== ========= ==================================================================
lock       0 s       N/A: the locked files are not beside this checkout
design     8 s       pass, 14 of 14 items
bench      135 s     pass, 12 of 12 runs through the top's bench, all four copies
coverage   140 s     pass: lines 99.8% (478 of 479), branches 98.9% (182 of 184)
mutants    238 s     pass: 28 of 30 caught (93.3%), 20 of 20 in control logic (100%)
Verdict    4 min 0 s SIGNOFF PARTIAL, 4 passed (805 s of processor time)
========== ========= ==================================================================

Bench, coverage and mutants run side by side, so the job takes as long as
the mutant check. The lines and branches not reached are
``cee_part.sv:804`` (a case item) and the else arm at ``cee_part.sv:323``.

Of the 30 mutants over all modules, mutant 23 (``cee_tx_queue.sv:114``,
``write_pointer[2]`` stuck at 1) was proved equivalent and redrawn, and two
survived:

* 12: ``cee_part.sv:666``, ``update_segment`` stuck at 1 in bit 2 of
  ``{4{update_segment}} & reply_table``, the logic of ``answered``.
* 30: ``cee_bitmap_ctrl.sv:213``, the condition
  ``visit_writing && (visit_held_bank == 2'(bank))`` stuck at 1, in the
  address logic of bank 3's SRAM.

These are the two survivors that ``make mutant-proofs`` covers, as
``part_12`` and ``bitmap_29``. In the control draw, mutant 93 (bank 1's SRAM
enable stuck at 1) was set aside by the sign-off's rule for idle RAM pins
and redrawn. No other mutant survived, so no new test was needed.

The proofs on the same RTL, one thread each:

=============================== ==========================================================
Command                         Result
=============================== ==========================================================
``make mutant-proofs``          pass: ``part_12`` lemmas 3 s and miter 102 s,
                                ``bitmap_29`` miter 115 s
``make mutant-proofs-fails``    pass: ``part_config_flags`` fails its lemmas in 3 s,
                                ``part_tick_address`` its miter in 256 s,
                                ``bitmap_29_bank_0`` its miter in 128 s
=============================== ==========================================================

The whole ``tests/ci.sh`` was not run, since its jobs side by side need more
than the four cores of this run. Its flow job alone is longer than the
partition's function job: ``make part-place NUM_CORES=3`` took 590 s here,
and the job then writes the partition's views and synthesizes the top. The
function job adds its 805 s of processor time to the cores that the other
jobs use.

Pending rows by item
--------------------

The pending rows of the partition's slack and electrical checks and of the
top's electrical, clocks and levels checks were keyed by check alone. Such a
row covers every failing item of its check, in every mode and corner, for
every variant, and also an item that fails because the check cannot run.
Each row is now keyed by the items its text names, in the sign-off's own
item names: ``setup/MODE/CORNER`` for slack, ``slew/MODE/CORNER`` for
electrical and for the clock pins' slew, and the block's name for levels.
The mode stands as ``*`` where a row's figure is given per corner only.

With no database in this checkout, each of these checks fails on its item
``run``. We ran ``signoff run signoff/cee_part.toml --only slack,electrical``
and ``signoff run signoff/cee_top.toml --only clocks,electrical,levels``
under both sets of rows:

=========== ============================ ============= ==============
Level       Checks                       Rows by check Rows by item
=========== ============================ ============= ==============
cee_part    slack, electrical            OPEN          ERROR
cee_top     clocks, electrical, levels   OPEN          ERROR
=========== ============================ ============= ==============

Under the old rows both runs ended SIGNOFF PARTIAL with the missing
database taken as open; now both end SIGNOFF FAIL. Whether each new row
has a failing item under it on the recorded databases was not run, since
those databases are not in this checkout; the rows follow the recorded
runs' figures (``runs/cee_part_eco.rst``, ``runs/cee_top_eco.rst``).

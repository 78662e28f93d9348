=====================================================
Run synth-repeat: one netlist from every checkout
=====================================================

Synthesis of commit e83baaa (``make synth``, Yosys 0.69) gave a different
netlist in each checkout folder, although the RTL, the file list and the
kit were the same. The cause lies in the way Yosys numbers names, and the
synthesis script now renumbers them after each net split.

1. Symptom
==========

Clean clones of e83baaa were synthesized with the unchanged script, each
into a build folder inside the clone. The table below gives the first 16
digits of the SHA-256 sum of ``1_synth.v``, the logic cells of
``1_synth_cells.txt`` and the area reported by ``stat``.

======================================  =====================  ================  ======  ==========
Checkout                                Build folder           SHA-256           Logic   Area (um2)
======================================  =====================  ================  ======  ==========
/tmp/synth-a/repo                       build/flow             0292cc57a2bae02c  31,977  1,611,985
/tmp/synth-a/repo                       build/rep1, rep2       ce58f17f32406249  31,932  1,610,284
/var/tmp/synth-b/some/longer/path/repo  build/flow             d66ddd40461e7d39  31,840  1,610,476
/tmp/synth-c/deeper/folder/name/repo    build/flow             1817bf4df02b6e06  32,375  1,611,954
======================================  =====================  ================  ======  ==========

Note that the name of the build folder alone changed the netlist in one
checkout, with a name of the same length. Nor is one folder enough. The
unchanged script, run three times in turn in checkout a with the settings
that make exports, the same build folder (build/dbg/orig-same) and the same
command, gave two netlists (``dca7af80382e7586`` twice with 32,430 logic cells, and
``0ef835f4909ede75`` with 32,052).

2. Cause
========

The design was written with ``write_rtlil`` (unsorted) after each step of
the script and after each command of the ``synth`` script, in two or three
runs side by side. The design after ``read_slang`` and ``hierarchy`` was
byte-identical in every run. Its ``src`` attributes hold paths relative to
the checkout (``rtl/dir_slice.sv:5.8``), and the file list is read in the
same order.

The first difference came after the first ``splitnets``. The dumps held
the same objects in another order, and sorted they were equal. Line 1034
of the dumps of two checkouts read::

    wire offset 1 $u_decide.update_way$10174[1]
    wire offset 24 $10153y[24]

Yosys 0.69 holds each name as an index into one global table, and its
ordering operators compare these indices, not the strings (``IdString``
and ``SigBit`` in ``kernel/rtlil.h``). ``splitnets`` enters the new bit
names in an order that follows the memory layout of the process, which the
environment, the folder names and address randomization all move. A dump of
the name table taken with a debug plugin (not part of the project) was equal
in every run up to ``opt_dff`` and differed after ``splitnets`` in each pair
of runs. Passes that sort cells or signals by name then work in another
order. With the objects sorted after ``splitnets``, the first result that
changed was the generic ``techmap`` inside ``synth``, whose cells were
numbered differently, and ABC, which depends on the order of its input,
then built different gates.

3. Fix
======

Each of the three ``splitnets`` calls of the script is now the procedure
``split_nets``. It splits the nets, writes the design sorted by name to
``split_nets.il`` in the build folder, clears the design, runs
``opt_clean`` on the empty design so that Yosys releases the unused names,
and reads the file back. The names are then numbered in the file's order.
The flow rule in ``flow/flow.mk`` is unchanged.

Two weaker trials came first. They used the script with intermediate dumps,
so their figures differ from the ``make synth`` runs. The table below gives
the logic cells of three runs each: checkout a, checkout a with one more
environment variable, and checkout b.

====================================  ==========  ==========  ==========
Trial                                 a           a, env      b
====================================  ==========  ==========  ==========
``sort`` after each ``splitnets``     32,249      32,166      32,374
Reload without ``opt_clean``          32,249      32,249      32,321
Reload with ``opt_clean`` (fix)       32,323      32,323      32,323
====================================  ==========  ==========  ==========

Sorting fixes the order of the objects but not their indices. The reload
alone finds every name still in the table, so the indices stay as they were.
With the fix, every intermediate dump of the three runs was equal.

4. Result
=========

The fixed script was copied into each clone and run with ``make synth``.
Every run gave the same netlist, with the cell counts in the second table.

======================================  ================================  ================================  ================
Checkout                                Build folder                      Environment                       SHA-256
======================================  ================================  ================================  ================
/tmp/synth-a/repo                       build/flow                        as given                          5b1e8dfc19db4504
/var/tmp/synth-b/some/longer/path/repo  build/flow                        as given                          5b1e8dfc19db4504
/tmp/synth-c/deeper/folder/name/repo    build/flow                        as given                          5b1e8dfc19db4504
/tmp/synth-a/repo                       build/rep1                        as given                          5b1e8dfc19db4504
/tmp/synth-a/repo                       build/rep3                        LC_ALL=C, one more variable       5b1e8dfc19db4504
/var/tmp/synth-b/some/longer/path/repo  build/a/much/longer/flow/folder   HOME=/tmp, TMPDIR=/var/tmp        5b1e8dfc19db4504
======================================  ================================  ================================  ================

The full sum is
``5b1e8dfc19db4504ca3ab7a01bfd96b1baf6886546b4264e1624f4503ab5a676``, and
``1_synth_stat.txt`` was equal in every run as well. The counts are
compared with the first checkout before the fix.

============  ==========  ==========
Cells         Before (a)  After
============  ==========  ==========
All           42,163      42,486
Buffers       2,431       2,408
Ties          7,745       7,745
Scan flops    6,187       6,187
Plain flops   10          10
Logic         31,977      32,323
============  ==========  ==========

The flops keep their names, apart from seven that Yosys names itself. A run
takes 46 to 56 s with three runs side by side, against 52 to 60 s before.

5. Other suspects and open points
=================================

ABC works in a temporary folder of its own (``<abc-temp-dir>`` in the log)
and reads the constraint file by its absolute path::

    ABC: + read_constr -v /tmp/synth-a/repo/build/flow/abc.constr

The six runs still agreed, so neither plays a part, and no time-based seed
was seen. The fix rests on ``opt_clean`` releasing unused names at once,
which is an internal behaviour of Yosys 0.69, so two clones must be
compared again after a tool update. The netlists from before and after the fix were not proved
equivalent, and nothing was placed from the new netlist. Rev B has no RTL
yet and was not run.

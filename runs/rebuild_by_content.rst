.. ======================================================================
.. rebuild_by_content.rst: stages rerun by content, not by date
.. ======================================================================

===========================
Rebuilds decided by content
===========================

1 Cause and fix
===============

Make decided which stages to redo by the dates of their sources. A new date
on ``designs/es_port.json`` reran synthesis and then the partition's whole
flow, the views and the whole top, with identical results. A fresh checkout
beside a restored ``build/`` reran everything, since every file of the
checkout carries the date of the checkout. Inside each level the flow's own
make compares dates as well. Its stage targets name ``macro_place.tcl``,
``pdn.tcl``, ``fastroute.tcl`` and the PLL's views, so after a checkout a call
for a late stage also redid the earlier steps.

Every stage now depends on a content stamp in ``build/stamps``, which the
stamp script rewrites only when the hashes of the stage's inputs, its settings
or the tools' versions change. The netlist and the partition's views count by
content, so a synthesis or partition run that gives the same files again goes
no further. The flow is called through its ``do-`` steps, which do no date
checks. The stamps, their inputs and the special cases are described in
Duvetyn-ES flow tools, section 4.

The runs below used clones of commit e5e76bf, one with the date rules and one
with this change applied, which is the commit that adds this record. Run G
used a clone of 27c58ea with the change, and the commits between the two touch
no input of any stamp. Each clone's ``build/`` held copies (``rsync -a``) of
the project's ``build/es_port`` and ``build/duvetyn_es``, or of an earlier
clone's. Make was given ``NUM_CORES=4 TOP_THREADS=4 SYNTH_THREADS=4`` in every
run with the change. The targets were ``final-es_port views-es_port
final-duvetyn_es power-sources`` throughout.

2 Runs
======

The following table lists the runs in order.

.. table:: Runs

   ====  ==========================================  ==============================================================
   Run   What ran                                    Outcome
   ====  ==========================================  ==============================================================
   A     Date rules, fresh clone beside the          ``make -n`` lists both syntheses, every stage of both levels
         copied build                                (18 calls of the flow), the views and the power sources.
                                                     The flow's own ``make -n cts`` for the partition lists 12
                                                     steps from ``do-2_2_floorplan_macro``, and its ``5_1_grt.odb``
                                                     for the top 17 steps from ``do-1_synth``.
   B     Change applied, same copied build, which    16 stamps new, every stage reran once, 5 min 37 s. The flow's
         has no stamps                               results (39 and 38 files), netlists, views, final DEFs and
                                                     power sources equal the copied build's byte for byte, except
                                                     the two GDS files of each level.
   C     Fresh clone beside a copy of run B's        ``make -n`` lists no stage and renews no stamp. The same after
         build                                       ``touch`` of all 165 files of the checkout.
   D     Comment ``# Register tree leaves.`` in      ``make -n`` and then ``make`` (2 min 47 s) ran the partition
         ``flow/es_port/cts_repair.tcl`` (run C's    from the clock tree to the final copies, the views, and the
         clone)                                      top's final stage and DEF. The top's floorplan to routing and
                                                     the power sources were kept.
   E     ``"inc": [ ],`` in the first ``inc`` line   ``make -n`` and ``make`` (32 s) ran the partition's synthesis
         of ``designs/es_port.json``                 alone. The netlist was written anew, identical, and the
                                                     layout's start stamp kept its date.
   F     ``flow/es_port/pins.tcl`` moved away        ``make`` exits 2 before any stage. Moved back, nothing reruns.
   G     Fresh clone of 27c58ea beside a copy of     ``make -n`` lists no stage, ``make -q`` of the 11 result files
         the build of runs C to F, once their edits  exits 0, before and after ``touch`` of all 175 files. A comment
         and the trial of section 4 were taken back  in ``flow/duvetyn_es/outline.tcl`` makes ``make -q`` exit 1.
         and rebuilt                                 ``make`` with nothing to rerun took 29 s, spent on the targets'
                                                     timing reports and floorplan checks.
   ====  ==========================================  ==============================================================

Run A's dry run names the flow's file targets, after a fresh clone and with
the date rules:

::

   SYNTH_TOP=es_port SYNTH_OUT=.../build/es_port/synth SYNTH_FILES="rtl/es_pkg.sv rtl/es_sync.sv ...
   make --no-print-directory -f /opt/orfs/flow/Makefile ... -o .../1_2_yosys.sdc floorplan > .../floorplan.log
   make --no-print-directory -f /opt/orfs/flow/Makefile ... -o .../1_2_yosys.sdc .../3_3_place_gp.odb > .../gpl.log
   tclsh flow/duvetyn_es/bumps.tcl .../build/es_port/views/es_port.lef > .../power_sources.toml

In run D the stamp of the partition's clock tree names the file that changed,
and only the steps from the clock tree on are called:

::

   content_stamp: es_port-cts: changed: flow/es_port/cts_repair.tcl
   make --no-print-directory -j 1 -f /opt/orfs/flow/Makefile ... do-cts > ./build/es_port/cts.log 2>&1
   make --no-print-directory -j 1 -f /opt/orfs/flow/Makefile ... do-5_1_grt > ./build/es_port/grt.log 2>&1

The partition's views came out identical, so the top's stamps kept their
dates, and ``5_route.odb`` of the top kept its time of run B (02:33:00), while
its final stage reran at 02:40:56 on the partition's new GDS. The partition's
``2_2_floorplan_macro.odb`` (02:28:19) stayed older than the touched
``macro_place.tcl`` (02:38:03) and was not redone.

Runs E and F end as follows:

::

   content_stamp: es_port-synth: changed: designs/es_port.json
   content_stamp: FAIL: es_port-floorplan: missing input flow/es_port/pins.tcl
   make: *** [tools/port_flow.mk:65: .../build/stamps/es_port-floorplan.sha256] Error 1

3 Before and after
==================

The following table gives the stages that each case reruns. The date rules'
figures of the last two cases come from run A's clone after ``make -t`` had
brought the build's dates in line with the checkout.

.. table:: Stages rerun

   ===========================================  =================================  =================================
   Case                                         Date rules                         Content stamps
   ===========================================  =================================  =================================
   Fresh clone beside a restored ``build/``     everything                         nothing
   Every file of the checkout touched           everything                         nothing
   Comment in ``flow/es_port/cts_repair.tcl``   partition from the clock tree,     partition from the clock tree,
                                                views, whole top, power sources    views, the top's final stage
   One character in ``designs/es_port.json``    synthesis, whole partition,        the partition's synthesis
                                                views, whole top, power sources
   Late stage called after a checkout           the flow redoes earlier steps      that stage's steps only
   ===========================================  =================================  =================================

Run B also tested the thread count. The partition at 4 threads gave the same
databases as the copied build at 8, and the top at 4 the same as at 6. The GDS
files differ only in their time fields, and they hash the same with those
fields set to zero. The layout's thread count still stays in the stamps,
since one run per level shows no more than that.

4 First run and limits
======================

A ``build/`` without stamps reruns every stage once, as run B did. Its results
cannot be tied to any sources, so none is kept. A clean checkout with an empty
``build/`` builds everything once, as before.

``make -n`` cannot show a stage that a product still to be made decides. In
run D the dry run listed the top's final stage only after the partition's
final copies were split into one rule per file. Before that, GNU make 4.4.1
did not count the second file of the grouped rule as made under ``-n``. A dry
run renews the stamps, so a change tried with ``make -n`` and taken back reruns
its stage once. In run D's clone a comment tried in the top's
``cts_repair.tcl`` and taken back listed the top from the clock tree again.
The first ``make -q`` of run C named the result files by relative path, which
no rule names, and passed without checking anything. Run G repeated it with
full paths.

The following were not run: a build from an empty ``build/`` with this
change, make with ``-j`` at the top level, and the equivalence check, images,
own checks and sign-off on these builds.

.. ==========================================================================
.. handoff.rst : record of the hand-off views and their checks
.. ==========================================================================

=====================================
Hand-off views of the final layout
=====================================

1. Run
======

The hand-off below was built by ``make handoff`` inside the clean
``make signoff`` of commit 038b470 (``runs/signoff.rst``, section 6),
from the layout of flow commit aaf9cef and the sign-off run ``clean``.
Its manifest opens as follows.

.. code-block:: text

   commit     038b470b4997b5c4e7e77801097801a49095a7a0
   layout     commit aaf9cef251e8, the last change to rtl, constraints, flow, tools and design.json
   before     maps runs/ir_before_VDD.png and runs/ir_before_VSS.png, tables over 2 um bins
              runs/ir_before_VDD.csv and runs/ir_before_VSS.csv, of the first grid
   sign-off   build/signoff/viq: SIGNOFF PASS viq: 30 passed; not applicable:
              antenna, faults, frozen, levels

The manifest lists 24 files: the GDS, the LEF abstract, three Liberty
models, two netlists, three SPEF files, two stand-alone constraint files,
the drop tables and maps of both rails before and after the grid change,
and the workload activity as SAIF with its window (0 to 3,473.9 ns,
3,124 cycles of ``clk``).

2. Checks
=========

Each own check passed on the views, and each rejected its bad input in
``make test-handoff-checks`` (a LEF pin moved by 0.48 um, ``disp_ready``
turned into an input, ``vc_c0_valid`` taken out, and the setup of
``wb_p0_valid`` raised by 150 ps).

.. code-block:: text

   VIEW CHECK PASS: viq_func.sdc gives the original's 3192 port delays and every other constraint
   VIEW CHECK PASS: viq_shift.sdc gives the original's 3192 port delays and every other constraint
   VIEW CHECK PASS: viq.lef: 1597 signal pins equal final.def's in direction, layer and box,
                    and the outline is the die (121.392 x 181.44 um)
   VIEW CHECK PASS: 3 models match the 1597 ports of final.v
   VIEW CHECK PASS: viq_slow.lib: 3190 figures within 2.0 ps or 1.0% of the block's timing, 0 of them as bounds
   VIEW CHECK PASS: viq_typical.lib: 3190 figures within 2.0 ps or 1.0% of the block's timing, 0 of them as bounds
   VIEW CHECK PASS: viq_fast.lib: 3190 figures within 2.0 ps or 1.0% of the block's timing, 0 of them as bounds

The tolerance of 2 ps or 1% covers the models' interpolation of
clock-to-output between load points about 20 fF apart around the 4 fF
load of the constraints. Setup and hold are read at the table's own
points and matched within 0.01 ps, and the largest clock-to-output gap
was 1.9 ps (``disp_ready``, early, slow corner). Before each scan output
had its own buffer, two issue outputs could only be bounded in the
models, about 370 ps late at SS (design review R26); none is bounded now.

The SAIF was read by OpenSTA's ``read_saif`` on the final netlist of the
same layout, which annotated 271,675 pins, and ``report_power`` with the
typical SPEF gave 13.5 mW sequential, 12.1 mW combinational and 6.0 mW
clock power, against 13.49, 11.71 and 5.87 mW in the sign-off run. That
comparison was run by hand, not by a make target. The 54,113 pins left
without activity include the scan inputs and enables and some register
outputs, all of which the SAIF lists; why the reader skipped them was
not found.

3. Not included
===============

The models leave out power tables, the paths between registers inside
the block and the shift mode, and carry no clock uncertainty. The
register files have no layout in the kit, so the GDS holds them as
empty cells. The drop tables of the first grid are kept over 2 um bins,
not per pin.

4. Release 1.1
==============

The hand-off of release 1.1 was built by ``make signoff`` in run
``clean12`` (``signoff.rst``, section 9) from the gated layout. Its view
checks gave the lines below.

.. code-block:: text

   VIEW CHECK PASS: viq.lef: 1597 signal pins equal final.def's in direction, layer and box, and the outline is the die (121.392 x 181.44 um)
   VIEW CHECK PASS: 3 models match the 1597 ports of final.v
   VIEW CHECK PASS: viq_slow.lib: 3190 figures within 2.0 ps or 1.0% of the block's timing, 0 of them as bounds
   VIEW CHECK PASS: viq_typical.lib: 3190 figures within 2.0 ps or 1.0% of the block's timing, 0 of them as bounds
   VIEW CHECK PASS: viq_fast.lib: 3190 figures within 2.0 ps or 1.0% of the block's timing, 0 of them as bounds
   VIEW CHECK PASS: viq_func.sdc gives the original's 3192 port delays and every other constraint
   VIEW CHECK PASS: viq_shift.sdc gives the original's 3192 port delays and every other constraint

The LEF equals release 1.0's apart from the layout commit in its header.
A first set of 1.1 models was built in a working build whose ECO stage
had rerun after its timing stage, from one SPEF that the hand-off had
extracted without any corner's views, and the clean run of 7904593
refused it (``signoff.rst``, section 8). The hand-off now copies each
corner's SPEF from the timing stage, which reruns with the layout. The
SAIF of the gated netlist was not read back into a power run by hand as
it was for release 1.0.

.. ======================================================================
.. pll_model.rst: run record of the PLL model check
.. ======================================================================

==================================
PLL behavioural model: check runs
==================================

1 What was run
==============

``make check-pll-model check-pll-model-selftest`` on 22 December 2026, in
Icarus Verilog 13.0 (``iverilog -g2012``, ``vvp -n``), with the bench
``tb/pll_model_tb.sv`` (own checks, section 8.4). The same bench was also
run on the model as it stood before its output loop was changed; the
self-test's patch ``tests/cases/pll_model/stale_cfg_wait.patch`` turns the
changed model back into that one, byte for byte (compared with ``cmp``).

The other models (``model/ICGx1_ASAP7_75t_R.sv``,
``model/fakeregfile_128x64.sv``, ``model/es_ref_model.sv``), both benches
(``tb/duvetyn_es_tb.sv``, ``tb/reset_x_tb.sv``) and the bench patches of
``eco/`` were searched, by grep and by reading the hits, for a process that
waits on a signal and then reads a continuous assignment of that signal.
The benches and patches hold no continuous assignment, the memory model
has none, the reference model waits on no event, and the clock gate's
model reads its inputs in a latch process, so no other place has the
pattern. The RTL was not searched for it, since its processes are clocked.

2 Results
=========

The model as it stood before, whose output loop waited on ``cfg`` and then
read the continuous assignments of its fields (the self-test's input):

.. code-block:: text

   pll_model: FAIL unknown to 0x5120: 0 rising edges of clk_out in 100 ns, expected 99 to 101
   pll_model: FAIL 0x0000 to 0x5120: 0 rising edges of clk_out in 100 ns, expected 99 to 101
   pll_model: pass 0x5120 to 0x5124: 113 rising edges of clk_out in 100 ns
   PLL MODEL FAIL

The third window passes there because the change from 0x5120 to 0x5124
wakes the loop while the stale assignments still hold a valid setting.

The committed model, whose loop reads ``cfg`` itself:

.. code-block:: text

   pll_model: pass unknown to 0x5120: 100 rising edges of clk_out in 100 ns
   pll_model: pass 0x0000 to 0x5120: 100 rising edges of clk_out in 100 ns
   pll_model: pass 0x5120 to 0x5124: 113 rising edges of clk_out in 100 ns
   PLL MODEL PASS

A copy of the committed model with only the loop's test put back to the
continuous assignment ``dividers_valid`` (built there from a function of
``cfg``) passed all three windows in Icarus Verilog, so a one-line
mutation does not show the fault in this simulator; the self-test uses the
whole earlier form, with the fields as separate assignments.

3 Not run
=========

The check does not run the model with ``bypass`` at 1, with other
reference periods, or for its lock time; the project's bench covers those
in its own simulators. The top level's RTL and netlists were not run in
Icarus Verilog.

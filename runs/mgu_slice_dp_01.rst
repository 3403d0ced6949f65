Detail placement and clock tree trial
=====================================

This run took the depth 8 placement of ``mgu_slice_place_02`` on through the
flow's resize, detail placement and clock tree steps, to try the settings of
the next stage. It was started by hand with the ORFS ``cts`` target and the
same variables as ``flow/flow.mk``.

Detail placement
----------------

Resize (``repair_design``) found one slew violation and inserted 2 buffers.
Detail placement then legalized every cell (maximum displacement 0.9 um), but
the improvement pass that follows broke it again:

.. code-block:: text

   [WARNING DPL-0200] Unexpected displacement during legalization.
   [INFO DPL-0314] Found 3665 site alignment problems.
   [INFO DPL-0311] Found 2721 overlaps between adjacent cells.

The density was below 58% in every 4.3 um band of rows, so the fault is not a
crowded region. With ``ENABLE_DPO = 0`` the same step ended with no placement
violation, and ``flow/mgu_slice/config.mk`` now sets it.

Clock tree
----------

The tree step read ``macro_clock_detach.tcl``, which detached the 14 SRAM
clock pins and set M5 for clock wires. The tree builder then put the 219
clock gates on a tree of their own, apart from the 997 ungated registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 219 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 997 sinks.

The step stopped in ``cts_slice.tcl`` on a bracket error, which has been
corrected. The corrected script was not run, because the package changed to
``QUEUE_DEPTH`` 4 and the slice was placed again at that depth. The clock
gates' own tree, and whether the SRAM clock pins land on suitable leaves, are
left for the clock tree work.

Top hand-off views, base revision, from fp9r2
=============================================

``make -k -j4 views-top REVISION=base TOP_BASE_RESULTS=.../fp9r2
VIEWS_CPUS=5-10 VIEWS_THREADS=2`` (flow files of commit 09dfee9) built
the top's hand-off views from its best routed database, ``fp9r2`` (run
``mgu_top_repair_03``), which is not signed off. The slice's views are
those of run ``views_slice_01``. As for the slice, each SPEF, each Liberty
model (from constraints without ``set_driving_cell``) and each stand-alone
SDC was written in a session of its own, one corner a session. 1,623 s of
sessions in all; the largest peaked at 2.9 GB.

The checks (``checks/*.txt`` in ``build/handoff/mgu_top/base``):

.. code-block:: text

   views_check_lef mgu_top: PASS
   views_check_liberty mgu_top SS / TT / FF: PASS (1554 netlist ports, 1554 model pins, clocks clk_core clk_fabric)
   views_check_sdc mgu_top func SS: setup: stand-alone -34.084 ps, original -34.084 ps
   views_check_sdc mgu_top func SS: hold: stand-alone -4.079 ps, original -4.079 ps
   views_check_sdc mgu_top func FF: hold: stand-alone -33.497 ps, original -33.497 ps
   views_check_sdc mgu_top func SS / TT / FF: PASS
   views_check_sdc mgu_top shift SS: FAIL setup_inputs differs by 69.657 ps (stand-alone 5164.357, original 5094.7)
   views_check_sdc mgu_top shift TT: FAIL setup_inputs differs by 43.507 ps (stand-alone 5274.361, original 5230.854)
   views_check_sdc mgu_top shift FF: FAIL setup_inputs differs by 26.422 ps (stand-alone 5335.075, original 5308.653)

The functional mode's stand-alone constraints give the same worst setup
and hold slack as the project's, overall and at the inputs and outputs.
The functional setup of -34.1 ps at SS is the list tree's hop, now that
the functional constraints declare setup through the slices' scan outputs
false (it was -47.6 ps on the scan hop before, run ``mgu_top_repair_03``).

The shift mode's stand-alone constraints miss at the inputs' setup: the
stand-alone file reads 26 to 70 ps more slack than the project's (the
worst setup and every hold figure agree). The gap grows with the corner's
latency (69.7 ps at SS, 43.5 at TT, 26.4 at FF), like a share of a clock
arrival that one of the two counts and the other does not; the shift
mode's mean moves from the functional one (662.4 against 657.1 ps at TT,
other clock gates being open with scan on). The cause is not found, so the
top's shift-mode stand-alone SDC stays a failing view check, and the
slice's (run ``views_slice_01``) pass.

Not done here: the ECO revision's top views (no routed ECO top), and any
view of a signed-off top.

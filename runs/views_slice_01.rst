Slice hand-off views, base and ECO revisions
============================================

``make views-slice REVISION=base`` and ``make views-slice REVISION=eco``
(flow files of commit 984eabd, one thread on core 14, beside the top's
post-route detailed route) built the slice's hand-off views from the routed
slice of run ``mgu_slice_route_06``. The slice's ECO revision makes no edit
(``make eco-slice``: every port budget equals the base's), so its ECO
database is a copy of the base one (``cmp`` finds the two ``6_final.odb``
equal) and both folders hold the same views, built in separate runs.

Each view was written in a session of its own: the SPEF and the Liberty
model of each corner (SS, TT, FF) in one session per corner, the Liberty
model from a copy of the constraints without ``set_driving_cell``; the
stand-alone SDC of each mode and corner writes the port delays as numbers
against the clock. Every view's own check passed (``checks/*.txt`` in
``build/handoff/mgu_slice/REVISION``):

.. code-block:: text

   views_check_lef mgu_slice: PASS
   views_check_liberty mgu_slice SS / TT / FF: PASS (737 netlist ports, 737 model pins, clocks clk_core)
   views_check_sdc mgu_slice func SS: setup: stand-alone 37.109 ps, original 37.109 ps
   views_check_sdc mgu_slice func SS: hold: stand-alone 12.586 ps, original 12.586 ps
   views_check_sdc mgu_slice func FF: hold: stand-alone 3.617 ps, original 3.617 ps
   views_check_sdc mgu_slice shift SS: hold: stand-alone 24.425 ps, original 24.425 ps
   views_check_sdc mgu_slice shift FF: hold: stand-alone 7.117 ps, original 7.117 ps
   views_check_sdc mgu_slice func / shift at SS, TT, FF: PASS (both revisions)

The SDC check times the routed slice once with the stand-alone file and
once with the project's constraints, and compares the worst setup and hold
slack, overall and at the inputs and outputs, within 2 ps.

Run time: 372 s of sessions for one revision; the largest session (the
stand-alone SDC) peaked at 0.80 GB.

What was not done here: the top's views (the top has no signed-off routed
database yet), and the derivation of the slice's ECO budgets from flat
timing of a routed ECO top (none exists yet); the ECO revision's slice
budgets rest on the argument in ``eco/mgu_slice_eco_func.sdc`` until then.

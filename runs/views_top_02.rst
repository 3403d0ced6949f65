Top hand-off views, base revision: the shift mode's stand-alone SDC
===================================================================

Run ``views_top_01`` left the top's shift-mode stand-alone constraints
failing their check at the inputs' setup (26 to 70 ps more slack than the
project's constraints). The worst input path in shift mode, timed at SS on
``fp9r2`` with the project's constraints (``report_checks -from
[all_inputs -no_clocks] -format full_clock_expanded``), is
``rst_core_n`` to ``list_tready``, through the list gate's reset
synchronizer and its AND gate: a port-to-port path under
``set_max_delay -ignore_clock_latency`` of one shift period. With
``-ignore_clock_latency`` the timer drops the clock latency of the output
delay's reference register (required 10,000 - 4,000 ps); the stand-alone
file writes that latency into the output delay as a number, which the
exception cannot drop. No stand-alone number gives both readings, so the
gap is in the path, not in the writer. ``rst_fabric_n`` to the AHB outputs
is the same case on the fabric clock.

In shift mode the tester holds both resets steady and strobes only
``scan_out``, so the resets' combinational paths to the outputs carry no
shift data. ``flow/sdc/mgu_top_shift.sdc`` now declares them false
(``set_false_path -from [get_ports {rst_core_n rst_fabric_n}] -to
[all_outputs]``), with that reason beside it; the resets' paths into the
synchronizers keep their one-period bound. The three shift views were
built and checked again on ``fp9r2`` (``make
build/handoff/mgu_top/base/checks/sdc_shift_{SS,TT,FF}.txt
REVISION=base TOP_BASE_RESULTS=.../fp9r2``, commit of this record):

.. code-block:: text

   views_check_sdc mgu_top shift SS: setup_inputs: stand-alone 5164.357 ps, original 5164.357 ps
   views_check_sdc mgu_top shift TT: setup_inputs: stand-alone 5274.361 ps, original 5274.361 ps
   views_check_sdc mgu_top shift FF: setup_inputs: stand-alone 5335.075 ps, original 5335.075 ps
   views_check_sdc mgu_top shift FF: hold: stand-alone -7.774 ps, original -7.774 ps
   (every figure of the three checks agrees within 0.001 ps; each ends PASS)

The worst setup from the inputs is now 5,164.4 ps at SS, the figure that
the stand-alone file gave before. The shift mode's hold miss of -7.8 ps at
FF on ``fp9r2`` is a timing miss of that database, read alike by both.
Sign-off's ``sdc`` and ``exceptions`` checks have not run on the changed
shift constraints in this record.

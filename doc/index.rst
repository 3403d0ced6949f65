Merge-and-gather unit
=====================

These documents describe the merge-and-gather unit of the query
accelerator, built as the slice ``mgu_slice`` and the top ``mgu_top`` in
ASAP7.

* *Merge-and-gather unit specification* (``specification.rst``) gives the
  design, its clocking and floorplan, and the derivation of its sizes and
  budgets.
* *Interface of the merge-and-gather unit* (``interface.rst``) gives the
  ports, protocols and registers that you can see at both levels.
* *Design review* (``design_review.rst``) lists the faults found in the
  plan, their fixes and the tests that cover them.
* *Protocol models* (``protocol_models.rst``) gives what the Murphi models
  of the page-ownership protocol check and what they leave out.
* *Integration notes* (``integration.rst``) gives the pins, budgets,
  clocks, power and scan that the chip team needs to place the unit.

Slice rebuild 01: the signed-off slice built again from the committed flow
==========================================================================

The slice was built again from an empty build folder with the flow of
commit 603d68f, whose slice RTL, constraints and flow scripts are those of
run ``mgu_slice_route_06`` (flow of dc779b6; later commits renamed the
repair stages only), at that run's thread counts:

.. code-block:: text

   make slice-place NUM_CORES=6 SLICE_CPUS=9-14          5 min
   make slice-late NUM_CORES=10 SLICE_CPUS=5-14          1 h 14 min (detailed route 1 h 0 min, 15.0 GB)

The result repeats route 06 exactly: the tree step ends at 28,299 cells,
10.1% SLVT and 4,489 um2 with ``worst slack max 34.9 / min 5.3``; the
router's violations by iteration are 10,492, 1,373, 937, 12, 7, 7 and 0;
the final report gives setup +35.5 ps and TNS 0.

Sign-off
--------

``signoff run signoff/mgu_slice.toml -j 5 --record`` on cores 2 to 4 and
13 to 14 (31 minutes), on the RTL and configuration of commit 13196e9:

.. code-block:: text

   slack setup/func/SS    0.037109 ns     slack hold/func/FF   0.003617 ns
   power_mw 65.1242 (65.1248 before)      bench_cycles 3254 (3253 before)
   SIGNOFF PASS mgu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in ``runs/signoff.csv`` is unchanged but two. The bench's
workload now takes one more cycle, because the top's query ends only once
its result registers are empty (13196e9), and the power figure, which
comes from that workload's activity, moved by 0.6 uW.

The ECO revision of the slice was made again from this database (``make
eco-slice SLICE_CPUS=0-4 NUM_CORES=5``) and its whole sign-off run
(``signoff run signoff/mgu_slice_eco.toml -j 7 --record``, 17 minutes)
ends ``SIGNOFF PASS mgu_slice_eco: 29 passed``.

The slice's hand-off views of both revisions were built again from these
databases (``make -j4 views-slice VIEWS_CPUS=0-7``, and the same with
``REVISION=eco``, 2 minutes each). Every view check passes in each
revision: the LEF, Liberty at SS, TT and FF, and the stand-alone SDCs of
both modes at each corner (10 of 10).

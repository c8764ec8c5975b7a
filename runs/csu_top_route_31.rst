.. ============================================================================
.. csu_top_route_31.rst : the top laid out again with spare cells
.. ============================================================================

Run csu_top_route_31: the top with spare cells, on the slice with spares
=========================================================================

The top was laid out again on the views of the slice of run
csu_slice_route_29, with its own spare clusters (CSU Specification,
section 7.3). Its netlist and constraints are those of release 1.1. It
took five layouts, each judged at the tree or at global route.

Hold cells on the port strips
-----------------------------

The first layout with spares failed global routing. The port strips
overflowed at the slices' call pins:

.. code-block:: text

  [INFO GRT-9011] Tightest area (334.0, 3.4) (336.3, 5.7) um: 330% of what detailed routing can fill
  [ERROR GRT-0116] Global routing finished with congestion.

The tree's hold repair had put 1,225 hold cells on the strips, against 531
in release 1.1. The new slice asks a few ps more hold at its inputs (median
86.9 against 84.5 ps at FF in its timing view, 92.6 against 81.0 ps on
``call_valid``), and the top's own tree, with 36 spare flops more, arrived
10 ps earlier, so the delay chain ahead of the register tree left the
slices' registers after the top's at FF. The chain is chosen from a few
lengths and sizes of its last buffer at the tree, and the sizes step
coarsely:

.. code-block:: text

  [INFO FLW-0309] delay chain of 1, last BUFx4_ASAP7_75t_L: offset -21.9 ps at SS, +0.2 ps at FF
  [INFO FLW-0309] delay chain of 1, last BUFx5_ASAP7_75t_L: offset -10.0 ps at SS, +5.4 ps at FF
  [INFO FLW-0309] delay chain of 2, last BUFx16f_ASAP7_75t_L: offset -19.4 ps at SS, -4.6 ps at FF

============  ====================================  ===============  ==========  ==========
Layout        Chain rule                            Offset SS / FF   Hold cells  Overflow
============  ====================================  ===============  ==========  ==========
a             nearest the aim, 4 sizes, 2 lengths   -4.5 / +6.0      1,225       8,069
b             7 sizes                               -11.1 / +4.4     1,113       2,976
c             earliest at FF, from the aim to       -20.5 / -5.6     511         routed
              twice the aim at SS, one length more
============  ====================================  ===============  ==========  ==========

Routing later moves the slices some 25 ps behind the top at both corners
(section 9.2), so any lead from 10 to 20 ps at SS ends behind it, and
within that range the try that puts the slices' registers earliest at FF
asks the least hold padding. The offsets are the slices' registers less the
top's, at the tree.

Spares at the top
-----------------

Layout c passed every spare item but the reach, 63.0 um, and showed two
spare flops sized up to SDFHx2. The farthest cells were repair buffers in
the band's rows between the slices' edges and the record banks, whose
tiles lay within 6 um of a blockage and had their clusters settled 57 um
away. Layout d kept cluster centres 2 um from blockages and gave a cluster
to tiles of 5 cells or more. The two flops had been sized by the repair
after global placement, since spare flops stayed free until the tree was
built; at the top they are now kept from repair from the stitch on and
freed only for the tree builder (Design Review, row R48). Layout d left the
farthest cell at 50.2 um, a buffer on the band's south edge, which no
cluster placed at global placement can foresee. The top's reach bound is
55 um.

.. code-block:: text

  [INFO FLW-0303] spares: 37 clusters (12 focus), 723 gates, 40 flops, 37 ties
  [INFO FLW-0259] delay chain of 1 buffers, the last BUFx16f_ASAP7_75t_L, 45.7 ps a stage at SS
  [INFO FLW-0260] slow: ... offset -15.2 ps
  [INFO FLW-0260] fast: ... offset -2.6 ps
  [INFO RSZ-0032] Inserted 576 hold buffers.
  [INFO GRT-9038] Overflow: 469 tracks on 469 gcell edges, 0 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 0.

  PASS  scan_chains            lengths 374 374 372 90, 1210 of 1210 scan flops on a chain, broken:
  PASS  spare_kinds            37 clusters, 763 cells, ties, pins and kinds: 0 faults
  PASS  spare_clusters         focus clusters record 5, fill 4, regport 3; wrong:
  PASS  spare_reach            farthest logic cell 50.2 um from a cluster's centre (at most 55 um)
  PASS  spare_need             spares within 40 um of the focus registers' 12 group centres cover revision 2's change by kind; short:
  PASS  spare_keepout          0 spares in a blockage, port strip, hole or corridor

The register port's three clusters each hold one spare flop on ``clk`` and
one on ``reg_clk``, in each clock's chain (row R47).

Flat timing
-----------

``make flat-timing`` on this top and the slice of run csu_slice_route_29
passed at SS, TT and FF. Its thinnest path is ``call_ready``'s feedthrough
of slice 3, +16.3 ps (release 1.1: +4.0 ps).

Sign-off of this top is given in the README and the CSU Specification,
section 12.2.

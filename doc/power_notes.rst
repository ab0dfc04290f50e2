Where the drop sits
-------------------

In func, shift and bist alike, the worst drop of both rails lies near the centre of the core, where the clock hub stands,
and the drop falls off smoothly towards the core ring. Each rail enters the ring at its five supply pads
(``IO_*_PINS`` in ``flow/config.mk``). The VDD pads sit in the lower half of the west and east edges, near the
west end of the north edge and twice on the south edge, and the VSS pads sit at the opposite ends of the same
edges. From the ring the current reaches the cells over TopMetal1 and TopMetal2 straps, 2.2 um wide on a
75.6 um pitch, and the Metal1 rails (``flow/pdn.tcl``). The centre of the 1,515 um core is about 750 um of
strap from the ring in every direction, so it is the point farthest from every pad. It also carries the
densest load, because the clock hub, the first levels of the four quadrant trees, the broadcast stages and
the trigger queue stand there, and the clock network draws about half of the power in func. In shift the core clock runs at 25 ns, and the
drop is about half that of func. The worst cells on both
rails are cells of the clock trees.

The pads themselves shift the picture only a little. VDD, fed from the south, drops somewhat more in the
north half of the core, and VSS, fed from the north, somewhat more in the south half. The SRAM stacks at the
west and east core edges show as grey, since each macro has only its few supply pins on the map. The drop
inside a macro is not analysed, because the analysis sees the SRAM through its abstract view, with the
current of the whole macro drawn at those pins.

The power and the drop are figures of the typical corner, and the SRAM power comes from the kit's typical
Liberty of ``RM_IHPSG13_1P_512x32_c2_bm_bist``. They are estimates in that sense. The SRAM figure of the BIST
run is well below the specification's estimate for eight SRAMs under March C- (Budgets, static IR drop), so
the grid, which was sized for that estimate, keeps the margin shown above.

Slew limit on the partitions' pins, slew repair on the extracted wires, and make signoff from a clean checkout
================================================================================================================

This record covers commits 9aac0be and f5422e4, the probes on the layout of the working build of commit bec3d7d
(run record 15) that led to them, and ``make signoff`` from a clean checkout of commit f5422e4. All runs used 6
threads.

Slew into the partitions
------------------------

The partition's timing views give its input pins no max_transition, and the top's constraints set none on the
design, so no repair at the top saw the slew at those pins: the sign-off command checks the kit's cells only. On the
extracted wires of the bec3d7d build's final database (sign-off SPEF, SS, a probe script in a scratch session, not
committed), 127 nets into the partitions reached more than 320 ps at a partition pin, up to 1.53 ns: the shared
file's broadcast responses (``sh_rsp_sub``, ``sh_rsp_addr``, ``sh_rsp_line``, ``sh_rsp_sub_valid``), the BIST
settings (``bist_*``) and ``test_mode``, nets of up to 293 um with no buffer on them. The kit's cell pins on the
same database were within 38 ps of the limit.

Commit 9aac0be sets the kit's 320 ps limit on the whole design in the top's constraints, for every mode. The
sign-off command reads the same constraints, so it now checks the partitions' pins as well.

Test on the global placement of that build (``5_1_gplace``), the placement stage's repair run in a scratch
session with and without the limit:

.. list-table:: Placement repair on the bec3d7d build's global placement (SS, placement estimates)
   :header-rows: 1

   * - Constraints
     - Nets buffered for slew
     - Buffers
     - Slew misses left
     - Setup WNS after placement (ps)
   * - without the design limit
     - (not counted)
     - (not counted)
     - 23 on the kit's cells
     - -198.3
   * - with ``set_max_transition 320``
     - 152
     - 319
     - 0
     - -158.0

Estimates against extracted wires
---------------------------------

The resizer judges a net's slew on its placement estimate. On the bec3d7d build's routed database (``6_2_drt``,
its own extracted SPEF, SS), a probe in a scratch session compared the estimate at each load pin with the extracted
slew (not committed): the estimate is optimistic. At ``place8565/A`` it read 152 ps against 346 ps extracted, at
``_30483_/A1`` 125 against 342, at bank 7's ``slot1_data[39]`` D pin 124 against 358. Over the 3,826 pins whose
extracted slew exceeded 100 ps, the ratio of estimate to extracted slew had a median of 0.88 and a tenth percentile
of 0.63; with the estimate's resistance scaled by 1.5 these became 0.93 and 0.72. Scaling the estimate was left
aside: it would shift every stage's timing, and the flow's global-route and hold stages already repair on
global-route parasitics. The routed ECO gets its own slew repair on the extracted wires as the backstop.

Slew repair on the extracted wires
----------------------------------

``flow/crumhorn_mshr/slew_repair.tcl`` (commit f5422e4), called in each ECO round after the clock repairs and
before ``repair_design``: it lowers the design limit to 85% of 320 ps, reads the violators of
``report_check_types -max_slew`` on the extracted wires, and mends each signal net by place. The net's loads are
split at the driver along the net's longer side; on each side whose farthest load lies more than 60 um from the
driver, a chain of BUFx6f goes out towards it, one every 60 um, each taking the loads beyond half a step before it;
a net whose loads all lie within 60 um gets one buffer beside its driver. New nets are timed on the placement
estimate, and later passes (up to 4) look at those nets only. A line of the report that it cannot read, or a pin
that it cannot find, stops the round with an error; ports over the limit are reported and left alone.

Run by itself on the bec3d7d build's ``6_2_drt`` with its extracted SPEF (scratch session, before the limit of
commit 9aac0be was in the layout): pass 1 found 347 nets with a load over 272 ps, the partition pins among them, and
inserted 804 buffers; pass 2 found none on the estimates. That database was not routed again.

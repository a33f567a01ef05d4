ECO 2: STATUS[17] retry_stall in metal only
===========================================

Release 2.1 adds one read-only bit, ``STATUS[17]`` ``retry_stall``, set by
any ``clk_core`` cycle in which ``sched_retry_valid`` is high and
``sched_retry_ready`` is low and cleared only by the core reset ("Interface
and behaviour", section "AXI4-Lite registers"). The base layers of 2.0 are
with the chip, so the change is built from the spare cells of the routed
2.0 top and changes metal only. The partition and its views are those of
2.0.

The RTL change is ``eco/eco2/rtl.patch`` (a flop in ``retry_merge`` and bit
17 of the STATUS word). The bench changes are ``eco/eco2/bench.patch`` (the
test ``retry_stall``) and ``eco/eco2/mutant_tests.patch``. make applies
them to a copy under ``build/eco2/src``, so ``rtl/`` and ``tb/`` stay those
of 2.0 and make still builds the routed 2.0 top from them.

Mapping
-------

We mapped the change by hand (``eco/eco2/mapping.tcl``). The spare flop is
an SDFHx1, which has only QN, so it holds ``retry_stall`` and puts out its
complement, and its next state is one AOI21::

   D          = !((QN && form) || core_rst)
   form       = !sched_retry_valid || sched_retry_ready
   status_bit = (!hist_complete && status_word && retry_stall) || read_value

On the read side, the AO32 ``_15753_`` loads ``s_axi_rdata[17]`` with
``read_accept`` and ``_07261_``, which is ``!hist_complete &&
read_value[17]`` in 2.0. The STATUS word reads 0 in bit 17 there, so a
spare AO32 that ORs ``!hist_complete && status_word && retry_stall`` into
that input gives exactly the 2.1 next state. An inverter makes
``retry_stall`` from QN. Each existing net was found by evaluating its cone
in the routed netlist; the equivalence check of the ECO top then proves
the whole against the resynthesized patched RTL.

.. table:: Spares used (``eco_spares.rpt``, run E4)

   =========== ==================== ============ ============= =======================================================================
   Role        Spare                Kind         Distance (um) Joins
   =========== ==================== ============ ============= =======================================================================
   retry_stall ``spare088_SDFH_1``  SDFHx1 (LVT) 11.45         D stall_next, QN retry_stall_n, SI ``_02628_``, SE ``net12258``
   stall_next  ``spare088_AOI21_0`` AOI21x1      12.80         A1 retry_stall_n, A2 ``net9857`` (form), B ``net9847`` (core_rst)
   status_bit  ``spare118_AO32_0``  AO32x1       2.47          A1 ``net10881``, A2 ``net10885``, A3 retry_stall, B1 and B2 ``_07261_``
   stall_out   ``spare050_INV_3``   INVx1        11.74         A retry_stall_n, Y retry_stall
   =========== ==================== ============ ============= =======================================================================

The AO32's output takes ``_15753_/B2``. Distances are from the anchor
register (the flop) or from the centre of the pins a gate joins. The flop stands on ``clk_trunk_tap_out``'s leaf 21,
the leaf of ``sched_retry_valid``, so its clock pin stays where it was and
the clock tree is unchanged. It joins scan chain 33 just ahead of
``sched_retry_valid`` (SI from ``sched_retry_device[3]``'s QN, its QN to
``sched_retry_valid``'s SI), which makes that chain 715 flops long with one
more inversion; the scan shift check passes on it.

Nets and layers
---------------

Sixteen nets change: the four of the ECO (``eco2_stall_next``,
``eco2_retry_stall_n``, ``eco2_retry_stall``, ``eco2_status_bit``), the
five existing nets that gain a spare input (``net9857``, ``net9847``,
``net10881``, ``net10885``, ``_07261_``), the scan input and enable nets
(``_02628_``, ``net12258``) and five tie nets (``spare088_lo1``,
``spare088_lo5``, ``spare118_lo4``, ``spare118_lo5``, ``spare050_lo3``).
The configuration bounds ``nets_rerouted`` at 25 from the mapping: 4 new
nets, 5 joined nets, 2 scan nets, at most one tie net for each of the 12
spare inputs taken off its tie, and 2 for a clock pin moved to another
leaf. The old wires of ``net9847`` and ``_07261_`` reach M5, so M1 to M5
and V1 to V4 change whatever the new routes take; the ECO routes on M2 to
M5 and stays below M6. That is nine masks (M1 to M5, V1 to V4).

Runs
----

E3 was the first pass. With ``form`` taken straight from its OR gate
(``_06803_``), the flow's timing report of the ECO top gave hold -11.7 ps
at the fast corner (-5.1 ps slow) on the path from the
``sched_retry_ready`` port to the new flop's D pin: port, input buffer, OR2
and the AOI21 take 30 ps, while 2.0 had put a hold buffer on that net for
``sched_retry_valid``. The mapping now takes ``form`` behind that hold
buffer and the rebuffer after it (``net9857``), which gives +11.1 ps
(fast) and +22.2 ps (slow) in the flow report of E4. In that first pass the
detailed router also moved a short M3 piece of a neighbour net
(``_03482_``) to clear a spacing violation at the AO32, and the long
``retry_stall`` nets rose to M7. The route step now holds every net that
the ECO does not touch as fixed wiring and routes on M2 to M5: E4 changes
exactly the 16 nets of the mapping, with no violation after the second
iteration. The clean run of release 2.1 (S22) rebuilt E4's layout byte
for byte (``6_final.odb``, DEF, netlist and SPEF), and its sign-off passed
the frozen check (17 of 17 items) and the goals (record "Release 2.1
sign-off").

.. table:: Step times of run E4 (``times.tsv``, 4 threads)

   ================================= ========
   Step                              Time (s)
   ================================= ========
   Synthesis of the patched RTL      32
   Spares and global route           4
   Detailed route                    3
   Final report and GDS merge        41
   ================================= ========

Timing
------

The sign-off command's slack check on the ECO top (partial run of E4)
passed 39 of 39 items. The worst figures are those of 2.0: setup +43.4 ps
(SS) and +198.5 ps (FF), hold +34.5 ps (SS) and +15.8 ps (FF), in
functional mode. The ECO's own endpoints, timed by our own script with the
functional SDC and the ECO top's SPEF (no derate, so a few ps above what the
sign-off command gives):

.. table:: Slack at the ECO's endpoints, functional mode (ps, own timing of E4)

   ======================== ========================= ======== ======= ======== =======
   Endpoint                 Worst start               Setup SS Hold SS Setup FF Hold FF
   ======================== ========================= ======== ======= ======== =======
   ``spare088_SDFH_1/D``    ``sched_retry_ready``     +233.7   +36.5   +340.1   +11.1
   ``spare088_SDFH_1/SI``   ``sched_retry_device[3]`` +788.5   +71.5   +852.4   +27.6
   ``sched_retry_valid/SI`` ``spare088_SDFH_1``       +751.2   +87.0   +835.6   +39.7
   ``s_axi_rdata[17]/D``    ``s_axi_araddr[2]``       +209.3   +132.8  +564.6   +57.7
   ======================== ========================= ======== ======= ======== =======

.. table:: Top Liberty view, 2.1 against 2.0 (arcs at 20 ps and 11.52 fF that moved more than 0.5 ps)

   ============================================ ========= =========
   Arc                                          Slow (ps) Fast (ps)
   ============================================ ========= =========
   ``s_axi_araddr[5]`` setup                    +29.7     +14.6
   ``s_axi_araddr[2]``, ``[3]`` setup           +16.0     +11.9
   ``s_axi_araddr[3]`` hold                     -16.1     -6.8
   ``sched_retry_device[3]`` clock to output    +17.7     +7.3
   ``sched_retry_sequence[9]`` clock to output  +7.7      +3.5
   ``sched_retry_ready`` setup                  +5.6      +2.7
   ``sched_retry_ready`` hold                   -5.6      -3.6
   ============================================ ========= =========

The address arcs move because ``net10885`` (the STATUS decode) and
``_07261_`` carry the new AO32's load and wire; ``sched_retry_device[3]``'s
output shares its QN net with the scan input that the new flop joins.

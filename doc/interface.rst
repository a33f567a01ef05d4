Interface and behaviour
=======================

This document gives everything that can be seen at the ports and registers of
``edc_monitor`` and of its partition ``edc_channel``. The testbench and the
reference model are written from it. Sizes that depend on the number of
tracking lanes are given for the planned value, ``TRACKING_LANES`` = 16, with
the general rule beside them.

Terms
-----

Word
   One burst word of one device: 32 pins x 32 bits, delivered in one ``rck``
   cycle on ``phy_tap_data`` while ``phy_tap_valid`` is high.

Sample
   One ``rck`` cycle of shadow-sampler results of one device
   (``phy_tap_shadow``). Hits of a cycle count only when ``phy_tap_valid`` is
   high in that cycle; otherwise the sample counts as zero hits.

Lane
   One of ``TRACKING_LANES`` tracking units of a partition. ``P = 32 /
   TRACKING_LANES`` (2 at 16 lanes) is the number of pins that a lane serves.

Window
   A run of ``W`` consecutive samples during which the shadow samplers of a
   device stay at one sweep bin, and each lane accumulates hits of one pin.

Clocks and resets
-----------------

=============== ========== =================================================
Port            Clock      Notes
=============== ========== =================================================
``clk_core``    941 ps     Top and partitions. Rising edge.
``rck0..3``     1,000 ps   One per device, asynchronous to everything else.
``core_rst_n``  clk_core   Active low, asynchronous assertion.
``cfg_rst_n``   clk_cfg    Active low, asynchronous assertion. Top only.
``rckN_rst_n``  rckN       Active low, asynchronous assertion.
=============== ========== =================================================

``clk_cfg`` is made inside the top as every second ``clk_core`` pulse. The
output ``cfg_phase`` is high in the ``clk_core`` cycle that ends on a
``clk_cfg`` rising edge, so an AXI master clocked by ``clk_core`` samples and
drives the AXI port on the edges where ``cfg_phase`` was high. It is defined
only while ``scan_en`` is 0.

Every reset input enters a reset synchronizer of its own clock. The
synchronizer asserts its output at once and releases it after two edges, and
two further flip-flops on the same clock then make assertion and release
synchronous, so the logic sees a reset two edges after the port falls and
leaves it four edges after the port rises.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay asserted for at least 16 cycles of its own clock, with
every clock of the block running, and a reset port must stay released for
at least 16 cycles of its clock between two of its resets. ``rckN`` keeps
running for at least 8 cycles after ``rckN_rst_n`` rises. At power-up,
``core_rst_n`` and every ``rckN_rst_n`` must be asserted together, because
only a crossing initialization sets the crossing state: for 16 cycles of the
slower clock with every clock running, or, where ``rck`` starts late, from
before ``core_rst_n`` rises until ``rck`` has run 16 cycles. In the second
case the core side of partition N commands while ``rck`` is stopped and
stays in reset until the ``rck`` side has joined. The outputs are defined 64 ``clk_core`` cycles after
the last reset rises.

Crossing initialization
~~~~~~~~~~~~~~~~~~~~~~~

State that crosses between ``rck`` and ``clk_core`` (the Gray pointers of the
three FIFOs, the issue and accept counts, the configuration handshake, the
status counters and the ``phy_code`` registers) is initialized only when
``core_rst_n`` and ``rckN_rst_n`` are asserted together. The rule is counted
at the ports, in cycles of the slower clock:

=============================================== ==============================
The two ports                                   Result
=============================================== ==============================
Apart: ``core_rst_n`` falls after               Two resets alone.
``rckN_rst_n`` rises, however closely, or
``rckN_rst_n`` falls one ``clk_core`` cycle or
more after ``core_rst_n`` rises
``rckN_rst_n`` falls less than one ``clk_core``  Either two resets alone or an
cycle after ``core_rst_n`` rises, or the ports   initialization, both sides
overlap by 1 to 15 cycles                       alike. The status counters
                                                tell which; sequence numbers
                                                are the same in both cases
                                                (below).
Overlap of 16 cycles or more                    Initialization of partition N.
=============================================== ==============================

The band after ``core_rst_n`` rises exists because the core side's release
and the ``rck`` side's window flag both pass through synchronizers there, and
two changes that close can resolve in either order.

Each side decides on its reset window: the port's reset as its own clock
sees it, from the second edge after the port falls to the second edge after
it rises, two edges before the internal reset ends. While in its window, the
``clk_core`` side raises an initialize command when it sees the ``rck``
side's window flag through a synchronizer. The flag is set as soon as
``rckN_rst_n`` falls, also while ``rck`` is stopped, and cleared by the
``rck`` side once its window and any handshake are over. The ``rck`` side joins only while
its own window is open, so a side that has left reset and numbers words is
never pulled back into it. Once joined, the ``rck`` side holds itself in
reset, clears its crossing state, and echoes the command once ``rckN_rst_n``
is released (the echo is held low while that port is asserted). The
``clk_core`` side then clears its own crossing state, drops the command and
waits for the echo to fall, and the ``rck`` side goes on clearing for one
edge after it sees the command fall, so that the core's cleared pointers
have crossed first. A command that the ``rck`` side does not join is
dropped when the window flag falls, and neither side clears. While both
windows stay open the handshake repeats, which changes nothing.

A reset of one side that arrives while a handshake of its partition runs
joins that handshake: the side stays in reset until its own reset and the
handshake are both over, and no further initialization follows unless both
windows are open again.

After resets that are not apart, the ``rck`` side of partition N leaves reset at
or before the 13th rising ``rck`` edge after ``rckN_rst_n`` rises, and its
core side at or before the 24th ``clk_core`` edge after the later of the two
ports rises. The PHY must therefore send no valid word before the 16th
rising ``rck`` edge after ``rckN_rst_n`` rises; the first valid word at or
after that edge has sequence number 0 whether or not the crossing was
initialized. The crossing unit testbench measures 12 and 17 edges
(``tests/run_crossings.sh``, eight seeds).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ========================================================
Reset alone         Effect
=================== ========================================================
``rckN_rst_n``      Partition N ignores its taps (no CRC check, no hits, no
                    sequence numbers, no status counts). ``phy_alt_offset``
                    takes the ``ALT_OFFSET`` value that has reached the
                    ``rck`` side and follows it while the reset lasts.
                    Window control
                    stops, ``phy_scan_bin`` returns to 0 and training restarts
                    with window 0 after the reset if ``track_enable`` is still
                    set. ``phy_code`` keeps its value. Code updates in flight
                    are discarded, and after the reset the core side sends all
                    64 codes again. Retries that the scheduler accepted
                    before ``rckN_rst_n`` rose are cancelled, and
                    ``phy_alt_valid`` is low during the reset and for four
                    ``rck`` edges after the ``rck`` side leaves it (up to
                    the eighth edge after ``rckN_rst_n`` rises, for a reset
                    alone). Misses already written into the
                    miss FIFO are still requested, and requests issued but
                    not yet accepted stay live.
``core_rst_n``      The top and the core side of every partition reset.
                    Lanes return to the reset codes and all 64 codes are sent
                    again after the reset, so ``phy_code`` returns to the
                    reset codes. The histogram is cleared after the reset
                    by a sweep, as by a clear command. Training restarts
                    after that sweep: the partitions see ``track_enable``
                    low from the reset until the sweep is over, so each
                    ``rck`` side discards its open window and starts again
                    with window 0 and bin 0, and no update of the restarted
                    training is erased. Pending retry requests and records
                    are discarded, and so are the misses waiting in the
                    miss FIFO when the reset starts and the misses that
                    reach the core side while it is in reset (two or
                    three ``clk_core`` edges after they are written into
                    the FIFO). A ``HIST_DATA`` read that waits at the
                    reset is served after it, ahead of the clear sweep, and
                    returns the word as it was. ``sched_retry_valid`` is
                    0. Each partition's ``rck`` side cancels every retry
                    issued before the reset once it sees the reset. AXI
                    registers keep their values.
``cfg_rst_n``       AXI registers return to their reset values, so training
                    stops. ``clk_cfg`` runs at the ``clk_core`` rate while
                    ``cfg_rst_n`` is asserted and returns to half rate four
                    ``clk_core`` edges after it rises. A histogram read in
                    progress completes inside the core and its data is
                    discarded. The reset starts no clear sweep: the
                    histogram keeps its counts, and ``hist_busy`` reads 0
                    after it unless a sweep was already under way.
=================== ========================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 while the AXI
logic is in reset, ``sched_retry_valid`` is 0 while the core is in reset, and
taps are ignored while the partition's ``rck`` side is in reset. The first
AXI transfer may be made in the first ``clk_cfg`` cycle after the reset ends.

PHY port (per device, ``rck``)
------------------------------

Inputs are valid 650 ps after the ``rck`` rising edge and are registered at
the next edge. Outputs are registered on ``rck`` and captured by the PHY with
650 ps of output delay.

=========================== === ===== ===================================================
Port (partition name)       Dir Width Meaning
=========================== === ===== ===================================================
``phy_tap_valid``           in  1     A word and a sample are on the tap this cycle.
``phy_tap_retry``           in  1     The word is the return of a retried burst.
``phy_tap_data``            in  1024  Pin ``n`` at ``[32n+31:32n]``.
``phy_tap_edc``             in  16    EDC CRC of the word.
``phy_tap_shadow``          in  256   Pin ``n`` at ``[8n+7:8n]``; upper eye in ``[8n+3:8n]``,
                                      lower eye in ``[8n+7:8n+4]``; a 1 is a hit.
``phy_code``                out 448   Pin ``n``, threshold ``t`` (0 upper, 1 lower) at
                                      ``[14n+7t+6:14n+7t]``.
``phy_alt_valid``           out 1     At least one issued retry of this device has not
                                      returned.
``phy_alt_offset``          out 7     Alternate reference offset for retried bursts.
``phy_scan_bin``            out 5     Shadow-sampler sweep bin.
=========================== === ===== ===================================================

At the top the ports are ``phy0_`` to ``phy3_`` with the same suffixes.

PHY latency
~~~~~~~~~~~

The PHY applies ``phy_scan_bin`` and ``phy_code`` with a latency of
``PHY_LATENCY`` = 8 ``rck`` cycles: the sample on the tap in cycle ``c`` was
taken with the values driven in cycle ``c - 8``. The block relies on this
figure (window marks, below). Offsets outside bins are PHY business: bins 0 to
15 place the shadow sampler below the threshold's code and bins 16 to 31
above it.

The PHY applies ``phy_alt_offset`` only to bursts that it returns with
``phy_tap_retry`` set, and only while ``phy_alt_valid`` is high.

The memory controller and the PHY must keep two rules that the block relies
on and does not check. A retried burst whose retry was cancelled by a reset
(section "Retry and alternate code") is returned without
``phy_tap_retry``, because the block cannot tell it from the return of a
later retry. A retried burst reaches the tap at least 31 ns and at least 31
``rck`` cycles after the EDC beat of the miss that it retries (the 22 ns
bound below, the PHY latency and one cycle), so that its issue has reached
the ``rck`` side first. The count of cycles matters while ``rck`` pauses,
because the miss and its issue cross on ``rck`` edges.

CRC check
~~~~~~~~~

The EDC code is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021),
initial value 0 and no final inversion, over the 1,024 data bits taken
``phy_tap_data[1023]`` first and ``phy_tap_data[0]`` last. Written as
polynomials, ``edc = (sum of d[i] x^i) x^16 mod g(x)`` with ``edc[j]`` the
coefficient of x^j. A word whose computed CRC differs from ``phy_tap_edc`` is
a miss. Every valid word is checked, one per ``rck`` cycle, with no stall.

Sequence numbers
~~~~~~~~~~~~~~~~

Each partition numbers the valid words of its device with an 8-bit sequence
number. The first valid word after the partition's ``rck`` side leaves reset
has number 0. After a reset of ``rck`` alone, that is the word registered at
the fourth rising ``rck`` edge after ``rckN_rst_n`` rises (the edge at which
the internal reset ends) or later; words registered at earlier edges are
ignored. After resets of ``rckN_rst_n`` and ``core_rst_n`` that overlap,
the PHY sends no valid word before the 16th rising ``rck`` edge after
``rckN_rst_n`` rises, and the first valid word at or after it has number 0
(section "Crossing initialization"). The first word has number 0, and each later valid word, retried or not, has the next number
modulo 256. The memory controller keeps the same count.

Retry and alternate code
~~~~~~~~~~~~~~~~~~~~~~~~

Each miss is written, with its word's sequence number, into a 32-entry miss
FIFO toward ``clk_core``. Misses are never merged: two misses give two retry
requests. The miss storage of a device holds 37 misses: 32 in the FIFO, one
in the partition's link register (33 in the partition alone), two in the top's link register and two in
``retry_merge`` (one offered, one pending). With the scheduler stalled, the
38th unaccepted miss of a device, or the 37th while a request without it is
offered, is the first one dropped. The memory
controller must keep at most 32 misses of a device
unaccepted at the scheduler port; it can do so by holding at most 32 reads of
a device in flight beyond its oldest unaccepted request. A miss that finds the
FIFO full is dropped and sets the device's ``miss_drop`` status bit.

``retry_merge`` takes each partition's request into that device's pending
state as soon as it arrives. That moment is the issue: it is counted back to
the partition, where it raises ``phy_alt_valid`` and loads
``phy_alt_offset`` from the ``rck`` side's copy of ``ALT_OFFSET`` (section
"Training"). Between issues, and while the ``rck`` side is out of reset,
``phy_alt_offset`` holds, whatever is written to ``ALT_OFFSET`` meanwhile.
The scheduler's acceptance of each request is counted back to the partition
too. The partition counts valid words with
``phy_tap_retry`` set as returned retries (a tagged word while none is
outstanding is not counted). ``phy_alt_valid`` is high while issued retries
exceed returned ones, so the alternate offset stays in force until every
issued retry of the device has returned. The issue and return counts are 8
bits wide, so the memory controller keeps at most 255 issued retries of a
device outstanding (issued and not yet returned). A retried word that misses
again is a new miss.

A reset cancels retries by the rule below, which the memory controller can
follow from its own ports. A cancelled retry's burst comes back without
``phy_tap_retry``, and every other retried burst comes back with it.

================ ===========================================================
Reset            Retries of device N that it cancels
================ ===========================================================
``rckN_rst_n``   Those whose request the scheduler accepted before
                 ``rckN_rst_n`` rose and whose burst has not come back. The
                 scheduler must accept no request that carries device N in
                 the 8 ``clk_core`` cycles after ``rckN_rst_n`` rises; a
                 request accepted later is live, even when it was offered or
                 pending during the reset.
``core_rst_n``   Every retry issued before the reset, including a request
                 accepted in the first two ``clk_core`` cycles after
                 ``core_rst_n`` falls, while ``sched_retry_valid`` is still
                 high. Requests not yet accepted are discarded; the
                 partition's accept count steps up to its issue count during
                 the reset, so they count as accepted and cancelled.
================ ===========================================================

Latency bounds (``bench_retry_latency_cycles`` and
``bench_alt_code_latency_ns``) count from the EDC beat's arrival at the pins,
350 ps before the ``rck`` edge that registers it. With ``sched_retry_ready``
high, ``sched_retry_valid`` rises at most 14 ``clk_core`` cycles after a
miss's beat arrives (10.6 planned). ``phy_alt_valid`` is high at most 22 ns
after it (14.9 planned), whatever ``sched_retry_ready`` does. Both bounds
hold for a miss whose device has no earlier request waiting in
``retry_merge``.

Scheduler retry port (``clk_core``)
-----------------------------------

============================ === ===== =======================================
Port                         Dir Width Meaning
============================ === ===== =======================================
``sched_retry_valid``        out 1     A request is offered.
``sched_retry_ready``        in  1     The scheduler accepts the request.
``sched_retry_device``       out 4     Mask of devices in the request.
``sched_retry_sequence``     out 32    Device ``d``'s sequence number at
                                       ``[8d+7:8d]``; 0 for devices not in
                                       the mask.
============================ === ===== =======================================

Valid/ready as usual: a transfer happens on an edge where both are high, and
the payload holds while valid is high and ready low. A request carries every
device pending when it is formed; devices that become pending while it waits
join the next request, so simultaneous misses on several devices share one
request. Each device has two places in ``retry_merge``: one in the offered
request and one pending. Requests of one device are offered in miss order.

Partition north port (``clk_core``)
-----------------------------------

All are registered on both sides; the top gets 565 ps of each cycle.

======================== === ===== ==============================================
Port                     Dir Width Meaning
======================== === ===== ==============================================
``rec_valid``            out 1     Record link, valid/ready.
``rec_ready``            in  1
``rec_data``             out 27    ``[26:22]`` pin, ``[21]`` threshold (0 upper),
                                   ``[20:16]`` bin, ``[15:0]`` hit count.
``retry_valid``          out 1     Retry link, valid/ready.
``retry_ready``          in  1
``retry_sequence``       out 8     Sequence number of the missed word.
``retry_issued``         in  1     One-cycle pulse per issued request.
``retry_accepted``       in  1     One-cycle pulse per request of this
                                   device that the scheduler accepted.
``track_enable``         in  1     Training on.
``cfg_window_length``    in  16    ``WINDOW`` register.
``cfg_hit_limit``        in  16    ``HIT_LIMIT`` register.
``cfg_alt_offset``       in  7     ``ALT_OFFSET`` register.
``stat_words``           out 32    Valid words checked (Gray-synchronized).
``stat_misses``          out 32    Misses found.
``stat_flags``           out 3     ``[0]`` hit_drop, ``[1]`` miss_drop,
                                   ``[2]`` record_drop; sticky.
======================== === ===== ==============================================

Scan ports: ``scan_en`` and ``scan_in[7:0]``, ``scan_out[7:0]`` in the
partition (chains 0 to 3 on ``rck``, 4 to 7 on ``clk_core``), and
``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]`` at the top (partition N's
chain k on bit ``8N+k``, the top's own ``clk_core`` chains on bits 32 to 35).
Scan outputs read 0 in the RTL; the chains are stitched in the layout.

Training
--------

Training runs while ``track_enable`` is set. The partition hands
``track_enable``, ``cfg_window_length`` and ``cfg_alt_offset`` to its ``rck``
side as one word: the core side holds a copy and toggles a request, and the
``rck`` side takes the copy after it sees the request through a
synchronizer and answers with an acknowledge. A change of the AXI
register reaches the ``rck`` side within 8 ``rck`` cycles, or within 16 when
a transfer is already under way, and a ``WINDOW`` written before
``CONTROL`` always arrives with or ahead of the enable. A stop that is
undone before the held word has been sent can be lost, so software keeps
``track_enable`` at 0 for at least 16 ``clk_cfg`` cycles between a stop and
the next start. After a crossing initialization the ``rck`` side's copy reads
training off, ``W`` = 36 and ``ALT_OFFSET`` 0 until the first transfer has
arrived, within 8 ``rck`` cycles of the ``rck`` side leaving reset.

Each ``rck`` side starts training (cycle ``S`` below) at or before the 8th
``rck`` edge after the ``clk_cfg`` edge that accepts the ``CONTROL`` write
setting ``track_enable``, or the 15th when a transfer is already under way.
The enable passes three ``clk_core`` registers (register block, top and
partition) before the request toggles, then 2 or 3 ``rck`` edges in the
synchronizer and two ``rck`` registers (the handed word and the window
counter), 7.8 ns at most. A transfer under way adds one round trip of the
handshake, 14.7 ns at most in all. A write that clears ``track_enable``
takes the same path, so training stops by the same edge. Either way the
change takes effect no earlier than the 4th ``rck`` edge after the request
toggles, at the 3rd ``clk_core`` edge after the accepting ``clk_cfg`` edge.

The ``rck`` side takes the window length when training starts. ``W`` is
that value, raised to the minimum ``9 * TRACKING_LANES / 4`` (36) and
lowered to 16,383. The core side takes ``cfg_hit_limit`` when it sees
training start, and again when it leaves a reset while training is on.
Configuration writes during training therefore take effect at the next
start. After a reset of ``rckN_rst_n`` alone, the restarted training takes
``WINDOW`` anew and the core side keeps its hit limit.

Windows and sweep
~~~~~~~~~~~~~~~~~

Windows are numbered from 0 at each start of training. Window ``w`` uses

* sweep bin ``b(w) = floor(w / P) mod 32``,
* pin phase ``f(w) = w mod P``, so that lane ``l`` serves pin ``l * P + f(w)``.

The bin therefore advances once every ``P`` windows, and every pin is served
under every bin once in each ``32 P`` windows (64 at 16 lanes).

Window control drives ``b(w)`` on ``phy_scan_bin`` from cycle ``S + w W`` for
``W`` cycles, where ``S`` is the cycle in which the ``rck`` side starts
training. Because of the PHY latency, the samples of window ``w`` are those of
cycles ``S + w W + 8`` to ``S + (w + 1) W + 7``. Samples before the first
window are discarded. When training stops, the open window is discarded: it
gives no records and moves no code. A sample counts if the ``rck`` side was
training in the cycle the sample reaches the tap port (not the earlier cycle
in which its bin was driven), so window ``w`` counts only if training lasts
to cycle ``S + (w + 1) W + 7``, and a window whose last sample would come
after the stop is discarded. ``phy_scan_bin`` keeps its last value
until the next start, which begins with window 0 and bin 0.

Hit counts and tracking rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample the block counts, per pin, the upper-eye hits (ones in
``[8n+3:8n]``, 0 to 4) and the lower-eye hits (``[8n+7:8n+4]``). Over a window
the lane adds them for its pin: ``H_u`` and ``H_l``. At the end of the window,
for each threshold ``t`` with ``H_t > HIT_LIMIT`` the code moves one step away
from the side where the hits were seen:

* bin below 16: code + 1, at most 127;
* bin 16 or above: code - 1, at least 0.

A code with ``H_t`` at or below the limit stays. The reset codes are 84
(upper) and 44 (lower) for every pin.

After the rule, the lane sends the pin's two codes, as one entry, through the
code FIFO to the ``phy_code`` registers, and emits two records, upper then
lower: ``{pin, threshold, b(w), min(H_t, 65535)}``. A code entry is sent for
every served pin, moved or not. With two or more pins per lane, ``phy_code``
holds the new codes from cycle ``S + (w + P) W``, the first cycle of the
pin's next window on ``phy_scan_bin``, so the first sample of that window is
taken with them. The last sample's hit FIFO entry crosses into ``clk_core``
in 2 or 3 edges, the new codes and the first code entry are written four
``clk_core`` registers later, the entry crosses into ``rck`` in 2 or 3
edges, and the entries of the window's pins are applied one per ``rck``
cycle in lane order. The last entry of a window is therefore applied at
least 2 ``rck`` cycles before that cycle at 16 lanes and the shortest
window, and at least 28 at 8 lanes. With one pin per lane (``TRACKING_LANES`` = 32) the
pin's next window starts as its window ends, so the bound is a time
instead: the codes of window ``w`` reach ``phy_code`` at most 48 ``rck``
cycles after the window's last sample reaches the tap (cycle
``S + (w + 1) W + 7``), because the 32 entries of a window leave in lane
order, one per cycle. Up to the first 55 samples of window ``w + 1`` (of at
least 72) may then be taken with the codes of window ``w - 1``, and they count
in window ``w + 1`` like any other sample. The core side also sends all 64 codes after each of
its own resets and after each reset of the ``rck`` side alone. Every entry
carries the codes as they are when it enters the FIFO, so the last entry of a
pin always holds its current codes. No code entry is ever dropped: while the
code FIFO is full (for example while ``rck`` pauses without its reset), the
core side waits, and every entry reaches ``phy_code`` once ``rck`` runs
again.

Records
~~~~~~~

A partition emits ``2 * TRACKING_LANES`` records (32) at each window end. They
leave in lane order, upper before lower, over the record link. A lane that
still holds either record of its previous window at a window's end drops both
new ones and sets ``record_drop``. At the shortest window the link is busy 84% of
the time and no record is dropped.

Hit FIFO
~~~~~~~~

While training, the ``rck`` side pushes one entry per cycle into an 8-entry
FIFO toward ``clk_core``: the 32 pin counts and the window marks. The core
side pops one entry per ``clk_core`` cycle, which is faster. An entry that
finds the FIFO full is dropped and sets ``hit_drop``.

When entries are dropped, a window closes on the last of its entries that
got in, and its records carry that entry's bin and the counts that reached
the core side.

Histogram
---------

The top holds 4 devices x 32 pins x 2 thresholds x 32 bins of 16-bit counts
in eight 256 x 64-bit SRAMs, four bins to a word. For a record of device
``d``, pin ``n``, threshold ``t`` and bin ``b``:

* lane ``l = floor(n / P)``, macro ``m = l mod 8``;
* ``r = floor(l / 8) * P + (n mod P)``, two bits (the pin bits that the macro
  leaves out);
* word address ``{d[1:0], r[1:0], t, b[4:2]}``, field ``b[1:0]`` at bits
  ``[16 b[1:0] + 15 : 16 b[1:0]]``.

At 16 lanes, ``m = n[3:1]`` and ``r = {n[4], n[0]}``. The count is added to the
field and saturates at 65,535.

Each macro serves one access every two ``clk_core`` cycles: a read in the first
cycle and, for an update, the write in the second. An access is an update from
a record, an AXI read or one word of a clear sweep. Records come first, then
AXI reads, and the clear sweep takes the slots that are left. Records come
first because at the shortest window they need 84% of a macro's slots, and
reads ahead of them would back them up into the lanes. An AXI read of a word
returns it as left by every update granted before it; whether an update of
the same record stream comes before or after it is free. A clear
sweep writes zero to every word of every macro, starting at address 0. An
update of a word that the sweep has not yet reached is erased by it, so
software clears with training stopped. A sweep starts after every core reset
and on a clear command, and the ``hist_busy`` status bit is set until it is
over. A clear written during a sweep restarts it from address 0.

Records arriving while the histogram's regional clock gate is closed wait at
the record link (``rec_ready`` low) until the gate's registered enable is on;
any record waiting is one of the terms that open the gate.

Record links of the four devices are served by the count arbiter. It holds
a queue of two records for every device and macro, and moves at most one
record per device per cycle into that device's queue for the record's
macro. A link waits only while that queue is full. Each macro takes its
next record from the device queues in turn, among the devices that have a
record waiting. No record is lost at the top: a full queue holds
``rec_ready`` low.

At every window length, the shortest included, the last record of a window
is in its macro's queue at most 38.7 ns after the ``rck`` edge that
registers the window's last sample, so every ``HIST_DATA`` read accepted
from then on returns the window's counts (records come before reads, and
the read bound of section "AXI4-Lite registers" applies). The last sample's
hit FIFO entry is written at the next ``rck`` edge and crosses into
``clk_core`` in 2 or 3 edges. Three ``clk_core`` registers later the lanes
hold the records, the collector sends the window's 32 records one per cycle
in lane order, and the top's link register moves each into its queue. The
queue has room, because a macro serves each waiting device at least once in
8 cycles and gets at most two records of a device in 16. The last record
thus enters its queue at the 39th or 40th ``clk_core`` edge after the hit
FIFO write, at most 1 ns + 40 x 0.941 ns after the sample's edge.

AXI4-Lite registers (``clk_cfg``)
----------------------------------

``s_axi_awaddr`` and ``s_axi_araddr`` are 12 bits, of which bits 1 and 0 are
ignored; data is 32 bits; ``s_axi_wstrb`` selects bytes. The write address
and data channels are accepted independently, and both in the same cycle when
the block is idle. One read is outstanding at a time: ``arready`` stays low
from the accepted address until the read data is taken. A read of any
register other than ``HIST_DATA`` has ``rvalid`` high from the edge that
accepts its address, so its data can be taken at the next ``clk_cfg`` edge.
``bresp`` and ``rresp`` are OKAY (0),
or SLVERR (2) for an address outside the map (any of bits 11 to 6 set).

A write accepted at the address of a read-only register (``ID``,
``STATUS``, ``HIST_DATA``, every ``STAT_WORDS`` and every ``STAT_MISSES``,
type RO in the table below) changes nothing and answers SLVERR (2),
whatever its byte strobes, none set included. This is the rule from release
1.1 on, and release 2.0 keeps it. Release 1.0 ignored such a write in the same way but answered OKAY (0),
so software could not tell the driver fault from a good write. A write to a
read-write register answers OKAY whatever its strobes, as in 1.0.

When a read and a write of the same register are
accepted in the same cycle, the read returns the value from before the write;
for a read-only register the read returns its value and the write answers
SLVERR.

As in AXI, ``bresp``, ``rresp`` and ``rdata`` are defined only while their
valid is high, and their registers have no reset.

Bits outside the named fields read 0, and writes to them are ignored.

======== ================ ==== ========== ===============================================
Address  Register         Type Reset      Fields
======== ================ ==== ========== ===============================================
0x000    ``ID``           RO   0x4544434D Constant.
0x004    ``CONTROL``      RW   0          ``[0]`` track_enable. ``[1]`` clear: writing 1
                                          starts a clear sweep; reads 0.
0x008    ``STATUS``       RO   —          ``[3:0]`` hit_drop, ``[7:4]`` miss_drop,
                                          ``[11:8]`` record_drop (bit per device),
                                          ``[16]`` hist_busy, ``[17]`` retry_stall
                                          (from release 2.1; sticky).
0x00C    ``WINDOW``       RW   36 (min.)  ``[15:0]`` window length in ``rck`` cycles.
                                          Reads return the value written; only ``W``
                                          is clamped.
0x010    ``HIT_LIMIT``    RW   8          ``[15:0]``.
0x014    ``ALT_OFFSET``   RW   0          ``[6:0]``.
0x018    ``HIST_INDEX``   RW   0          ``[12:11]`` device, ``[10:6]`` pin, ``[5]``
                                          threshold, ``[4:0]`` bin.
0x01C    ``HIST_DATA``    RO   —          ``[15:0]`` count at ``HIST_INDEX``. The read
                                          then increments ``HIST_INDEX`` (modulo 8,192).
0x020+8d ``STAT_WORDS``   RO   —          Device ``d``'s valid words, modulo 2^32.
0x024+8d ``STAT_MISSES``  RO   —          Device ``d``'s misses.
======== ================ ==== ========== ===============================================

A read of ``HIST_DATA`` holds ``rvalid`` low until the macro has served it.
``rvalid`` rises at most 24 ``clk_cfg`` cycles after the edge that accepts
the read address, at any window length and with every device training. A
read waits while its macro has records queued, and at the shortest window
the four devices give a macro at most 16 records in any window, two per
device in a row and two more 16 cycles later (32 ``clk_core`` cycles of
slots). The bound does not hold for a read that waits at a core reset,
which is served after the reset. ``HIST_INDEX`` increments when the
``HIST_DATA`` read is accepted, and the read uses the old index; a
``HIST_INDEX`` write accepted in the same cycle wins over the increment.
``hist_busy`` is set from the cycle after a clear is written, and from a
core reset until the sweep that follows it is over: 512 ``clk_core`` cycles
after the reset ends, plus two for each ``HIST_DATA`` read served
meanwhile. Training restarts when that sweep is over; a clear written
meanwhile restarts the sweep, and training waits for that one too. With no
record and no ``HIST_DATA`` read waiting, a clear sweep (256 words of two
``clk_core`` cycles each) keeps ``hist_busy`` set in every ``STATUS`` read
accepted up to the 258th ``clk_cfg`` edge after the edge that accepts the
clear write, and a read accepted at the 259th edge or later returns 0 in
bit 16. ``WINDOW``
resets to the minimum window (36 at 16 lanes). ``STATUS`` drop bits are cleared only by
the reset of the domain that sets them (``rckN_rst_n`` for hit_drop and
miss_drop, ``core_rst_n`` for record_drop); hit_drop and miss_drop read 0
while the core side sees the device's ``rck`` side in reset. The status counters restart from 0
only at a crossing initialization. The count is cleared on the ``rck`` side
and crosses in Gray code, so a ``STAT_WORDS`` or ``STAT_MISSES`` read of the
device accepted while the initialization runs can return a mix of the old
count's bits and 0. Once the partition's core side has left reset, reads
return the count since the initialization.

A ``STAT_WORDS`` or ``STAT_MISSES`` read counts a word when it is accepted
more than 8.71 ns after the ``rck`` edge that registers the word. Stages A
and B, the event register and the Gray count take four ``rck`` edges, the
synchronizer 2 or 3 ``clk_core`` edges, and the binary and the top's
registers two more (4 ns + 5 x 0.941 ns).

The table gives the ``STATUS`` bits around the reset that clears them,
counted in edges after the reset port falls and after it rises. A read
accepted at a ``clk_cfg`` edge at or after the edge in the third column
returns the reset value, and a drop or stall registered at or after the
edge in the last column sets the bit again.

.. table:: ``STATUS`` bits around a reset

   ======================= ============== ======================== ==========================
   Bits                    Reset          Reset value in reads     Set again from
   ======================= ============== ======================== ==========================
   hit_drop and miss_drop  ``rckN_rst_n`` ``clk_core`` edge 6      ``rckN`` edge 5 after the
   of device N                            after the port falls     port rises
   record_drop             ``core_rst_n`` ``clk_core`` edge 7      ``clk_core`` edge 5 after
                                          after the port falls     the port rises
   retry_stall             ``core_rst_n`` ``clk_core`` edge 4      ``clk_core`` edge 5 after
                                          after the port falls     the port rises
   hist_busy (reads 1)     ``core_rst_n`` ``clk_core`` edge 5      —
                                          after the port falls
   ======================= ============== ======================== ==========================

The ``rck`` side's in-reset flag is set at once and masks hit_drop and
miss_drop after a synchronizer (2 or 3 edges) and two registers.
record_drop takes the partition's reset synchronizer (2 edges), the drop
register, one edge more when the partition's clock gate was closed, and two
registers. retry_stall is cleared one edge after the top's reset
synchronizer, and hist_busy rises one edge after it, or two when the
histogram's clock gate was closed. Every internal reset ends at the 4th edge
after its port rises. After resets that are not apart, a side leaves reset later
(section "Crossing initialization"), and its bits can be set from the edge
after it does.

``retry_stall`` (``STATUS[17]``, release 2.1 on; it reads 0 in 2.0) is set
by any ``clk_core`` cycle in which ``sched_retry_valid`` is high and
``sched_retry_ready`` is low, that is, in which the scheduler holds an
offered request back, and it is cleared only by the core reset
(``core_rst_n``), as record_drop is: neither ``cfg_rst_n`` nor any
``rckN_rst_n`` clears it, and it reads 0 while the core side is in reset
and after it until the next stall. While it is 0, the retry bound of section
"Retry and alternate code" holds for every request since the core reset.

The bit is registered at the ``clk_core`` edge that ends the stall cycle.
A ``STATUS`` read returns the bit as it stands just before the
``clk_cfg`` edge that accepts the read address (``arvalid`` and
``arready`` high), as for every other field. So a read accepted at a
``clk_cfg`` edge after the edge that ends the first stall cycle returns 1,
and a read accepted at the very edge that ends the first stall cycle (the
read in the same cycle as the first stall) returns 0 in bit 17; the next
``STATUS`` read returns 1. Since a ``clk_cfg`` cycle spans two
``clk_core`` cycles, a stall in the first ``clk_core`` cycle of a
``clk_cfg`` cycle is seen by a read accepted at the end of that
``clk_cfg`` cycle, and a stall in its second ``clk_core`` cycle only by
the next read.

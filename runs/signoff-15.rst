After release 3.1: the rck clock after a reset alone
====================================================

"Interface and behaviour" (section "Minimum reset length") and
"Integration notes" (sections "Resets" and "PHY, controller and
scheduler") now ask ``rckN`` to keep running for at least 8 cycles after
``rckN_rst_n`` rises. The cancel of a reset alone runs on the ``rck`` side
until four ``rck`` edges after its internal reset ends, about the eighth
``rck`` edge after the port rises, while the scheduler's 8-cycle gap is
counted in ``clk_core`` cycles. An ``rck`` that stops within that span
would hold the cancel open, and acceptances made after the gap would be
taken as cancelled. The RTL, constraints, layout scripts and bench are
those of ``4ee3187``, so the layout figures of runs S40, S41 and C24
stand.

Runs
----

G6 ran the top's gate-level group alone on the working folder's 3.1
layout (``signoff run signoff/edc_monitor.toml --only gatesim``, signoff
1.6d, 151 s). It is open on the same two random starts and the same lines
as G5::

   fails from seed2, seed3: ... [66341] device 2: retry request with sequence 204 and no outstanding miss

so the ``tool:`` row stays, with its cause as the record "Release 3.1: a
partition outline from the repaired netlist" (section "Gate-level
simulation of the top") gives it.

C25 is CI (``.ci/run``, ``make ci``) in a clean clone of ``3428343`` with
an empty HOME and 4 threads: pass, 768 s. Every own check and each of its
bad-input tests gave the result expected of it; the lock group is not
applicable there.

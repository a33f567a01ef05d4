Runs
====

One row per layout run that reached a stage worth recording. Slack is the
worst setup slack at the slow corner with 5% derate and the specification's
uncertainty, in ps; TNS in ps; hold at the fast corner where the run had a
clock tree. Runs before the clock tree use ideal clocks and placement
parasitics. Each run with a record has its own file in this folder.

=== ========== ============ =============== ======== ===== ===== ======== ===== ============= ==================
Run Level      Commit       Stage reached   WNS      TNS   Hold  Overflow DRC   Core area um2 Record
=== ========== ============ =============== ======== ===== ===== ======== ===== ============= ==================
P1  partition  ddaf968      placement       +78.6    0     --    --       --    7,515         `placement-1.rst`
P1  top        ddaf968      placement       -1,116   n/r   --    --       --    75,928 (die)  `placement-1.rst`
P2  top        907b63a      placement       +65.9    0     --    --       --    75,928 (die)  `placement-1.rst`
P3  top        235c615      placement       +6.1     0     --    --       --    75,928 (die)  `placement-1.rst`
R1  partition  af4df82      routed, GDS     +11.7    0     +8.8  0        0     7,515         `routing-1.rst`
R1  top        af4df82      routed, GDS     +26.5    0     +15.3 22 edges 0     75,203        `routing-1.rst`
S1  partition  87382d9      sign-off run    +19.5    0     +5.7  --       0     7,507         `signoff-channel-1.rst`
S2  top        87382d9      sign-off run    partial  --    --    --       0     75,203        `signoff-top-1.rst`
R2  both       a51a93c      routed, GDS     as R1    0     as R1 as R1    0     as R1         `checks-1.rst`
C1  both       a51a93c      own checks      +26.5    0     +12.5 --       --    --            `checks-1.rst`
S3  partition  b2cdc97      sign-off PASS   +19.5    0     +5.7  --       0     7,507         `signoff-2.rst`
S4  top        b2cdc97      sign-off OPEN   +29.7    0     +16.7 --       0     74,962        `signoff-2.rst`
S5  partition  a533f62      sign-off PASS   +19.5    0     +5.7  --       0     7,507         `signoff-3.rst`
S6  top        a533f62      sign-off OPEN   +29.7    0     +16.7 --       0     74,962        `signoff-3.rst`
S7  partition  b526d7a      sign-off PASS   +19.5    0     +5.7  --       0     7,507         `signoff-3.rst`
S8  top        b526d7a      sign-off OPEN   +29.7    0     +16.7 --       0     74,962        `signoff-3.rst`
T1  top        ab266be      own checks      +19.5    0     +12.6 --       --    --            `trunk-1.rst`
G1  top        4adab62      IR estimate     --       --    --    --       --    --            `ir-grid-1.rst`
L1  both       ab266be      synthesis, sim  --       --    --    --       --    --            `lanes-1.rst`
Q1  partition  ab266be      release FAIL    +19.5    0     +5.7  --       0     7,507         `release-1.rst`
S9  partition  8ec3ca3      sign-off PASS   +19.5    0     +5.7  --       0     7,507         `signoff-4.rst`
S10 top        8ec3ca3      sign-off OPEN   +67.7    0     +15.5 --       0     75,155        `signoff-4.rst`
C2  both       8ec3ca3      own checks      +49.6    0     +13.9 --       --    --            `signoff-4.rst`
G2  top        8ec3ca3      IR estimate     --       --    --    --       --    --            `signoff-4.rst`
Q2  partition  ae62d67      release PASS    +19.5    0     +5.7  --       0     7,507         `release-1.rst`
Q3  top        33277db      release FAIL    +67.7    0     +15.5 --       0     75,155        `release-1.rst`
S11 partition  bab3795      sign-off PASS   +19.5    0     +5.7  --       0     7,507         `signoff-4.rst`
S12 top        bab3795      sign-off OPEN   +67.7    0     +15.5 --       0     75,155        `signoff-4.rst`
C3  both       bab3795      own checks      as C2    0     as C2 --       --    --            `signoff-4.rst`
E1  top        b08c273      ECO 1, GDS      +67.7    0     +15.3 --       0     75,155        `eco-1.rst`
S13 partition  b08c273      sign-off PASS   +19.5    0     +5.7  --       0     7,507         `signoff-5.rst`
S14 top 1.0    b08c273      sign-off OPEN   +67.7    0     +15.5 --       0     75,155        `signoff-5.rst`
S15 top 1.1    b08c273      sign-off OPEN   +67.7    0     +15.3 --       0     75,155        `signoff-5.rst`
C4  both 1.1   b08c273      own checks      +49.6    0     +13.9 --       --    --            `signoff-5.rst`
G3  top 1.1    b08c273      IR estimate     --       --    --    --       --    --            `signoff-5.rst`
Q4  top 1.1    0be7db0      release FAIL    +67.7    0     +15.3 --       0     75,155        `release-1.rst`
D1  both 2.0   54ff595+     routed, GDS     +4.6     0     --    --       --    7,507         `base-2.rst`
D2  both 2.0   54ff595+     routed, GDS     as D1    --    --    --       --    7,507         `base-2.rst`
D3  both 2.0   7032de3      routed, GDS     +30.6    0     +10.2 --       --    7,507         `base-2.rst`
D4  top 2.0    7032de3+     routed, GDS     n/r      --    --    --       --    75,155        `base-2.rst`
D5  both 2.0   7505e45      routed, GDS     +30.6    0     +10.2 --       --    7,507         `base-2.rst`
E2  top 2.0    7463086+     ECO smoke, GDS  +52.9    0     n/r   --       0     75,155        `base-2.rst`
I1  top 2.0    7032de3      IR trace        --       --    --    --       --    --            `base-2.rst`
D6  both 2.0   a39c20c      sign-off, part  +30.1    0     +11.2 --       --    7,507         `base-2.rst`
S16 partition  a39c20c      sign-off PASS   +30.1    0     +11.2 --       0     7,507         `signoff-6.rst`
S17 top        a39c20c      sign-off OPEN   +45.5    0     +17.9 --       0     75,155        `signoff-6.rst`
C5  both       a39c20c      own checks      +42.4    0     +16.3 --       --    --            `signoff-6.rst`
I2  top        a39c20c      IR trace        --       --    --    --       --    --            `base-2.rst`
Q5  partition  e77a9e8      release PASS    +30.1    0     +11.2 --       0     7,507         `release-1.rst`
Q6  top        e77a9e8      release FAIL    +45.5    0     +17.9 --       0     75,155        `release-1.rst`
D7  both 2.0   478134f      sign-off, part  +41.0    0     +17.1 --       --    7,507         `signoff-7.rst`
S18 partition  478134f      sign-off PASS   +41.0    0     +17.1 --       0     7,507         `signoff-7.rst`
S19 top        478134f      sign-off OPEN   +43.4    0     +15.8 --       0     75,155        `signoff-7.rst`
C6  both       478134f      own checks      +40.3    0     +18.1 --       --    --            `signoff-7.rst`
Q7  partition  97ff3b8      release PASS    +41.0    0     +17.1 --       0     7,507         `release-1.rst`
Q8  top        97ff3b8      release FAIL    +43.4    0     +15.8 --       0     75,155        `release-1.rst`
E3  top 2.1    e65c656+     ECO 2 pass one  +40.3    0     -11.7 --       0     75,155        `eco-2.rst`
E4  top 2.1    0222495      ECO 2, GDS      +40.3    0     +11.1 --       0     75,155        `eco-2.rst`
S20 partition  69a4d45      sign-off PASS   +41.0    0     +17.1 --       0     7,507         `signoff-8.rst`
S21 top 2.0    69a4d45      sign-off OPEN   +43.4    0     +15.8 --       0     75,155        `signoff-8.rst`
S22 top 2.1    69a4d45      sign-off OPEN   +43.4    0     +15.8 --       0     75,155        `signoff-8.rst`
C7  both 2.1   69a4d45      own checks      +40.3    0     +18.1 --       --    --            `signoff-8.rst`
Q9  partition  69a4d45+     release PASS    +41.0    0     +17.1 --       0     7,507         `release-1.rst`
Q10 top 2.1    69a4d45+     release FAIL    +43.4    0     +15.8 --       0     75,155        `release-1.rst`
L2  both       0b465b4      bench 8, 16, 32 --       --    --    --       --    --            `lanes-2.rst`
K1  part. l8   0ceeb22      routed, GDS     +8.3     0     +7.0  0        0     6,736         `derivative-1.rst`
K2  part. l8   0ceeb22+     global route    -44.2    n/r   --    34       --    6,736         `derivative-1.rst`
K3  part. l8   0ceeb22+     global route    -37.8    n/r   --    39       --    6,736         `derivative-1.rst`
K4  part. l8   0ceeb22+     global route    -28.3    n/r   --    19       --    6,736         `derivative-1.rst`
K5  part. l8   0ceeb22+     global route    -28.3    n/r   --    62       --    6,736         `derivative-1.rst`
K6  part. l8   0ceeb22+     global route    -28.9    n/r   --    12       --    6,736         `derivative-1.rst`
K7  part. l8   0ceeb22+     global route    -38.2    n/r   --    16       --    6,736         `derivative-1.rst`
K8  top l8     0ceeb22      global route    +35.9    0     +19.1 38       --    69,012        `derivative-1.rst`
K9  top l8     0ceeb22+     routed          n/r      --    --    22       19    69,012        `derivative-1.rst`
K10 top l8     0ceeb22+     global route    +52.4    0     +17.5 29       --    69,012        `derivative-1.rst`
K11 both l8    edf9a83      routed          +18.9    0     +17.0 4 / 22   0/19  68,832        `derivative-1.rst`
K12 top l8     84da0e2      routed, GDS     +52.2    0     +17.7 41       0     68,832        `derivative-1.rst`
K13 top l8     90fbc94      routed, GDS     +34.7    0     +18.9 24       0     68,832        `derivative-1.rst`
K14 top l8     96a271a      routed, GDS     +48.8    0     +17.3 34       0     68,832        `derivative-1.rst`
S23 part. l8   217fdc1      sign-off FAIL   +45.4    0     +16.9 --       0     6,736         `signoff-9.rst`
S25 part. l8   217fdc1      sign-off PASS   +45.4    0     +16.9 --       0     6,736         `signoff-9.rst`
S24 top l8     217fdc1      sign-off FAIL   +51.5    0     +18.2 --       0     68,832        `signoff-9.rst`
C8  both l8    217fdc1      own checks      +38.4    0     +17.3 --       --    --            `signoff-9.rst`
S27 part. l8   4cded0a      sign-off PASS   +45.4    0     +16.9 --       0     6,736         `signoff-10.rst`
S28 top l8     4cded0a      sign-off OPEN   +51.5    0     +18.2 --       0     68,832        `signoff-10.rst`
C9  both l8    4cded0a      own checks      +38.4    0     +17.3 --       --    --            `signoff-10.rst`
Q11 part. l8   4cded0a      release PASS    +45.4    0     +16.9 --       0     6,736         `release-1.rst`
Q12 top l8     4cded0a      release FAIL    +51.5    0     +18.2 --       0     68,832        `release-1.rst`
S29 partition  4cded0a      sign-off PASS   +41.0    0     +17.1 --       0     7,507         `signoff-10.rst`
S30 top 2.0    4cded0a      sign-off OPEN   +43.4    0     +15.8 --       0     75,155        `signoff-10.rst`
S31 top 2.1    4cded0a      sign-off OPEN   +43.4    0     +15.8 --       0     75,155        `signoff-10.rst`
C10 both 2.1   4cded0a      own checks      +40.3    0     +18.1 --       --    --            `signoff-10.rst`
L3  both       86b9474      bench 32        --       --    --    --       --    --            `mutants-1.rst`
M1  top l8     0c521aa      mutants         --       --    --    --       --    --            `mutants-1.rst`
M2  part. l8   0c521aa      mutants         --       --    --    --       --    --            `mutants-1.rst`
W1  both 2.1   4cded0a      power breakdown --       --    --    --       --    --            `power-1.rst`
B1  partition  618b07c      synthesis       --       --    --    --       --    7,507         `power-2.rst`
B2  partition  bd09709      sign-off error  -12.6 f  -1077 +16.5 2        0     6,979         `power-2.rst`
B2  top        bd09709      routed          +43.8 f  0     +14.8 39       0     71,180        `power-2.rst`
B3  partition  b11194d      release FAIL    +40.0    0     +14.5 2        0     6,979         `power-2.rst`
B3  top        7219363      release FAIL    +30.4    0     +13.0 39       0     71,180        `power-2.rst`
W2  both       7219363      power           --       --    --    --       --    --            `power-2.rst`
S32 partition  81c1eae      sign-off PASS   +40.0    0     +14.5 --       0     6,979         `signoff-11.rst`
S33 top        81c1eae      sign-off OPEN   +30.4    0     +13.0 --       0     71,180        `signoff-11.rst`
C11 both       81c1eae      own checks      +30.3    0     +13.1 --       --    --            `signoff-11.rst`
C12 top        81c1eae      gate-sim-test   --       --    --    --       --    --            `signoff-11.rst`
C13 top        +            gate-sim-test   --       --    --    --       --    --            `signoff-11.rst`
Q13 partition  81c1eae      release PASS    +40.0    0     +14.5 --       0     6,979         `signoff-11.rst`
Q14 top        81c1eae      release FAIL    +30.4    0     +13.0 --       0     71,180        `signoff-11.rst`
N1  partition  7e3363f      routed, GDS     -12.6 f  -1077 +16.5 n/r      --    6,979         `sync-1.rst`
N1  top        7e3363f      routed, GDS     +43.8 f  0     +14.8 n/r      --    71,180        `sync-1.rst`
N2  partition  7f9db91      routed, GDS     -15.8 f  -2290 +12.0 n/r      --    6,979         `sync-1.rst`
N2  top        7f9db91      routed, GDS     +33.8 f  0     +18.7 n/r      --    71,180        `sync-1.rst`
F1  both       7e3363f +    bench on 3.0    --       --    --    --       --    --            `signoff-12.rst`
S34 partition  f3487b2      sign-off PASS   +22.7    0     +13.5 1 edge   0     6,979         `signoff-12.rst`
S35 top        f3487b2      sign-off OPEN   +43.9    0     +16.0 24 edges 0     71,180        `signoff-12.rst`
C14 both       f3487b2      own checks      +14.1    0     +13.9 --       --    --            `signoff-12.rst`
C15 both       4364643      own check       --       --    --    --       --    --            `signoff-12.rst`
C16 both       f3487b2      CI              --       --    --    --       --    --            `signoff-12.rst`
H1  both       85d9df9      protocol models --       --    --    --       --    --            `signoff-12.rst`
H2  both       896944e      protocol models --       --    --    --       --    --            `models-1.rst`
M3  partition  e525817      mutants         --       --    --    --       --    --            `mutants-2.rst`
M4  partition  e525817      mutants         --       --    --    --       --    --            `mutants-2.rst`
M5  top        e525817      mutants         --       --    --    --       --    --            `mutants-2.rst`
M6  partition  3cf214b      mutants         --       --    --    --       --    --            `mutants-2.rst`
M7  top        3cf214b      mutants         --       --    --    --       --    --            `mutants-2.rst`
L4  both l8    e525817      bench           --       --    --    --       --    --            `mutants-2.rst`
N3  partition  9f88db5      routed, GDS     +30.5    0     +15.6 0        0     7,141         `signoff-13.rst`
N3  top        9f88db5      routed, GDS     +52.5    0     +15.7 27 edges 0     71,180        `signoff-13.rst`
G4  top        f3487b2      gate-level      --       --    --    --       --    --            `signoff-13.rst`
H3  both       c43311b      protocol models --       --    --    --       --    --            `signoff-13.rst`
C18 both       e525817      CI              --       --    --    --       --    --            `signoff-13.rst`
S36 partition  3cf214b      sign-off PASS   +30.5    0     +15.6 0        0     7,141         `signoff-13.rst`
S37 top        3cf214b      sign-off OPEN   +52.5    0     +15.7 27 edges 0     71,180        `signoff-13.rst`
C17 both       3cf214b      own checks      +23.8    0     +15.3 --       --    --            `signoff-13.rst`
C19 both       3cf214b      CI              --       --    --    --       --    --            `signoff-13.rst`
Q15 partition  3cf214b      release PASS    +30.5    0     +15.6 --       0     7,141         `signoff-13.rst`
Q16 top        3cf214b      release FAIL    +52.5    0     +15.7 --       0     71,180        `signoff-13.rst`
G5  top        9a31d31      gate-level      --       --    --    --       --    --            `signoff-14.rst`
U1  unit       a3c4ac9      unit bench      --       --    --    --       --    --            `signoff-14.rst`
M8  partition  d653ba7      mutants         --       --    --    --       --    --            `signoff-14.rst`
M9  top        d653ba7      mutants         --       --    --    --       --    --            `signoff-14.rst`
C20 both       6f873ca      CI              --       --    --    --       --    --            `signoff-14.rst`
C21 both       d653ba7      CI              --       --    --    --       --    --            `signoff-14.rst`
S38 partition  d653ba7      sign-off PASS   +30.5    0     +15.6 0        0     7,141         `signoff-14.rst`
S39 top        d653ba7      sign-off OPEN   +52.5    0     +15.7 27 edges 0     71,180        `signoff-14.rst`
C22 both       d653ba7      own checks      +23.8    0     +15.3 --       --    --            `signoff-14.rst`
Q17 partition  d653ba7      release PASS    +30.5    0     +15.6 --       0     7,141         `signoff-14.rst`
Q18 top        d653ba7      release FAIL    +52.5    0     +15.7 --       0     71,180        `signoff-14.rst`
C23 both       4ee3187      CI              --       --    --    --       --    --            `signoff-14.rst`
S40 partition  4ee3187      sign-off PASS   +30.5    0     +15.6 0        0     7,141         `signoff-14.rst`
S41 top        4ee3187      sign-off OPEN   +52.5    0     +15.7 27 edges 0     71,180        `signoff-14.rst`
C24 both       4ee3187      own checks      +23.8    0     +15.3 --       --    --            `signoff-14.rst`
Q19 partition  4ee3187      release PASS    +30.5    0     +15.6 --       0     7,141         `signoff-14.rst`
Q20 top        4ee3187      release FAIL    +52.5    0     +15.7 --       0     71,180        `signoff-14.rst`
G6  top        3428343      gate-level      --       --    --    --       --    --            `signoff-15.rst`
C25 both       3428343      CI              --       --    --    --       --    --            `signoff-15.rst`
F2  top        d546ba4 +    bench, fault    --       --    --    --       --    --            `signoff-16.rst`
C26 both       d546ba4      CI              --       --    --    --       --    --            `signoff-16.rst`
S42 partition  d546ba4      sign-off PASS   +30.5    0     +15.6 0        0     7,141         `signoff-16.rst`
S43 top        d546ba4      sign-off OPEN   +52.5    0     +15.7 27 edges 0     71,180        `signoff-16.rst`
C27 both       d546ba4      own checks      +23.8    0     +15.3 --       --    --            `signoff-16.rst`
Q21 partition  d546ba4      release PASS    +30.5    0     +15.6 --       0     7,141         `signoff-16.rst`
Q22 top        d546ba4      release FAIL    +52.5    0     +15.7 --       0     71,180        `signoff-16.rst`
=== ========== ============ =============== ======== ===== ===== ======== ===== ============= ==================

"--" means the stage that gives the figure was not reached; "n/r" means the
run did not report it. R2 is a rebuild of both levels from a clean clone,
which gave R1's netlists byte for byte. C1, T1 and C2 are flat timing
across both levels (worst of every group, both modes). G1 and G2 give IR
drop only, and L1 builds the design at 8 and 32 lanes outside sign-off.
Q runs are the sign-off command with ``--release``; Q2 and Q3 ran on the
layout of S9 and S10, and Q3 fails only on the open gate-level row.
E1 is the ECO stage of release 1.1 on the routed 1.0 top, built in the
clean clone of S13 to S15; S15 and Q4 judge its layout, and Q4 fails only
on the open gate-level row. G3 gives IR drop only.
D runs are the development runs of release 2.0 in the working folder
(``+`` marks uncommitted changes on that commit); their figures are the
flow's own report, or the sign-off command's partial runs where the record
says so, and are not sign-off figures. E2 is a smoke run of the ECO stage
on the 2.0 top, and I1 and I2 the traces of the top's IR drop (I2 on
S17's output). D7 is the development run of the partition's input
buffer move, with the partition's whole sign-off run and the top's timing
group; S18, S19 and C6 are the clean run of that commit, which the release
2.0 figures come from.
E3 is the first pass of ECO 2 in the working folder, before its commits,
and E4 the committed mapping; their figures are the flow's
own report of the ECO top (hold at the fast corner, flow constraints), and
E4's layout is the one the clean run S22 rebuilt byte for byte. S20 to
S22 and C7 are the clean run of the release 2.1 figures, and Q9 and Q10
ran in that clone after it (``+`` is the clone's rewritten
``runs/signoff.csv``).

L2 runs the bench at 8, 16 and 32 lanes on the RTL (``make lanes``). K runs
are the layout runs of the eight-lane derivative in the working folder
(``+`` marks changes on that commit that the record describes); their
figures are the flow's own report, slow-corner setup as ``clk_core`` or
the worse of the two clocks, and K11's overflow and violations are the
partition's and the top's. K1 to K10 used the first outlines (partition
46.985 um, top 382 rows), K11 on the final ones.
S23, S24 and C8 are the derivative's clean ``make signoff-l8``. S23 failed
only on faults that did not build with the disk full; S25 ran the whole
configuration again in the same clone. S24 fails on ``levels``, which read
S23's report; its rerun of that check alone (S26) passes.

S27 to S31, C9, C10, Q11 and Q12 are the clean run of release 2.2 in one
clone of ``4cded0a``: the derivative, its release runs, then the 16-lane
design, whose layouts are those of release 2.1 byte for byte.

M1 and M2 run the sign-off command's mutant group alone on the
derivative's levels, in the working folder, after the bench change of
``0c521aa``; they give mutant figures only. L3 runs three bench tests at
32 lanes on the RTL after that change.

W1 splits the power of S29 and S31 by unit, kind and clock. B1 to B3 are
the layout runs of the 3.0 base in the working folder (``f`` marks the
flow's own report, whose partition figure is the flow constraints'
``scan_en`` budget); B2's and B3's layouts are the same apart from the
hit FIFO registers' names. B3's runs of the sign-off command used
``--release`` before any ``--record`` run of 3.0, so both fail ``record``
(and the top ``levels``, which reads the partition's verdict); the top also
failed ``faults`` on a fault patch without its header (fixed in
``7f6a057``) and ``gatesim`` on the ``tool:`` row. W2 is the power of B3's
runs.

S32, S33 and C11 are the clean ``make signoff`` of release 3.0 in one clone
of ``81c1eae``; C11 failed only ``gate-sim-test``, and C12 repeated that
test in the working folder with a longer run limit, which failed the same
way; C13 passes it with the bench's watchdog at 20 us (``+`` is the commit
after ``e1b0d4e``). Q13 and Q14 are the release runs in that clone. A first clean run of ``7f6a057`` was stopped after its
partition run found no bench.

N1 and N2 are the layouts of both levels before and after the synchronizer
pairs were placed together, built in the working folder on 4 threads; their
figures are the flow's own report (``f``, ``clk_core``, as for B2), and each
has a run of ``make sync-pairs``. N2 also has partial runs of the sign-off
command, which its record gives.

F1 runs the five new bench tests on the release 3.0 RTL at 16 and 8 lanes,
before the repairs: ``+`` is the bench of ``65d0b0d`` on the RTL of
``7e3363f``, and every test fails for its own fault. S34, S35 and C14
are the clean ``make signoff`` of release 3.1 in one clone of ``f3487b2``;
C15 repeated ``scan-shift-test`` in that clone at ``4364643``, whose change
touches no layout input, and C16 is CI in a clean clone of ``f3487b2``.
H1 is ``make model`` on the Murphi models brought to the 3.1 RTL, in the
working folder, with the model files of ``85d9df9``.
H2 is ``make model`` on the models brought to the final crossing RTL, with
the real-clock mode and the changed copies of the earlier findings, in the
working folder on three threads, with the model files of ``896944e``. Every
run that must pass passes but ``reset_init_real``, which fails on the rule
at the ports (review row M8), and all 22 changed copies fail on their
checks.

M3 to M5 run the sign-off command's design, bench and mutant groups alone
on both 16-lane levels, in the working folder, after the bench changes of
``154ee2f`` to ``e525817``. M4 repeats M3, whose proof for setting mutant
10 aside ran out of time. M6 and M7 repeat both levels after the bench fix
of ``3cf214b``. L4 runs the design and bench groups of both eight-lane
configurations on ``e525817``. They give mutant figures and bench times
only.

N3 is both levels laid out in the 3.1 partition outline in the working
folder, with slack from the sign-off command's slack group, and a
``make signoff`` there. G4 rebuilt S35's two-state gate-level simulation
in a scratch folder to trace ``rck_late``, from seeds 1 to 12 with and
without the reset level applied at time 0. H3 is ``make model`` with the
band after ``core_rst_n`` rises, on three threads. S36, S37 and C17 are the
clean ``make signoff`` of ``3cf214b``, C19 is CI in another clean clone of
it, and C18 CI on ``e525817``, before the bench fix. Q15 and Q16 are the
release runs in the clone of S36 and S37.

G5 runs the sign-off command's gate-level group alone on the working
folder's 3.1 layout, with signoff 1.6d. U1 is the status
counter unit testbench with its five bad inputs (``make ci-counters``). M8
and M9 run the design, bench and mutant groups alone on both 16-lane
levels after the bench's training stop was changed. S38, S39 and C22 are
the clean ``make signoff`` of ``d653ba7``, which rebuilt the 3.1 layouts
byte for byte, C21 is CI in another clean clone of it, and C20 CI on
``6f873ca``. Q17 and Q18 are the release runs in the clone of S38 and S39.
S40, S41 and C24 are the clean ``make signoff`` of ``4ee3187``, with the
bench's ``training_bounds``, C23 is CI in another clean clone of it, and
Q19 and Q20 are the release runs in the clone of S40 and S41.
G6 runs the gate-level group alone again, with signoff 1.6d, and C25 is CI
on ``3428343``, which adds a reset rule to the documents.
F2 runs the bench group alone in a scratch copy of the working folder,
with the fault that leaves the AXI reset with a clear pending and without
the bench's first ``STATUS`` read after that reset. C26 is CI in a clean
clone of ``d546ba4``, and S42, S43 and C27 the clean ``make signoff`` of
another, in which Q21 and Q22 are the release runs.

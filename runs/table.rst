Runs
====

Each row is one stage of a run of the flow at full size, timed at the
slow corner at 925.9 ps, with ideal clocks before the tree. Records of the
runs that decided something are in ``runs/trial_placement.rst`` and
``runs/clock_tree.rst``.

===  =======  ==========  ========  ========  =====  ========  ======  =======  ===================================
Run  Commit   Stage       WNS (ps)  TNS (ps)  Hold   Overflow  DRC     Cells    Note
===  =======  ==========  ========  ========  =====  ========  ======  =======  ===================================
A    77118c0  placement   -74.9     -744.5    --     0         --      114,003  search step setup in one cycle
B    b3adb6c  placement   +0.1      0.0       --     0         --      113,136  step map registered a cycle earlier
C    02367ec  placement   +0.0      0.0       --     0         --      120,123  search shares reads within a round
F    8124796  clock tree  -4.6      -4.7      -4.5   --        --      140,662  80 gate copies, 5,590 hold cells
F    8124796  global rt.  -24.8     -245.4    -0.8   0         --      141,468  hold repair cost setup
F    8462da4  sign-off    -20.4     -257.3    -13.2  --        11,818  141,468  router stopped after two iterations
G    34c52b5  placement   -0.0      -0.0      --     0         --      125,880  density 0.45, padding, tie per load
G    ea884b6  clock tree  -80.1     -7,818.9  -3.3   --        --      133,289  placed trunk, 296 gate copies
G    8c59aed  global rt.  -4.3      -67.5     -1.5   0         --      134,551  setup buffering, 416 buffers
G    8c59aed  det. route  --        --        --     --        3       134,551  64 iterations, 6 h 45 min alone
G    4a51866  sign-off    -12.6     -47.3     -58.8  --        3       134,551  renamed routed database
G    4a51866  repair      +6.3      0.0       +5.0   --        --      137,554  edit only, flow timer, not routed
H    bae720c  global rt.  -3.0      --        -1.0   0         --      139,911  SRAM gap, named clock buffers
H    d7e8d3a  det. route  --        --        --     --        0       139,911  stepped router, 5 h 45 min, 14 thr.
H    ba7269d  repair      +8.1      0.0       +5.0   --        --      142,478  edit, flow timer, 2,499 hold cells
H    ba7269d  sign-off    -7.4      -8.2      +1.0   --        0       142,478  repair routed, 4 h 43 min
H    6e62bed  close       +20.0     0.0       +1.0   --        0       142,478  59 swaps, flow timer, wires kept
H    6e62bed  sign-off    +20.1     0.0       +1.0   --        0       142,478  closed base, full run, clocks open
H    6c9a500  clock fix   -6.5      -7.6      -1.4   --        0       142,480  13 registers moved, 2 h 34 min route
H    6c9a500  close       +15.2     0.0       +1.2   --        0       142,480  67 swaps, 1 LVT leaf buffer
H    756163e  sign-off    +15.2     0.0       +1.2   --        0       142,480  SIGNOFF PASS, full run
H    de01ed6  ECO rnd 1   -5.0      -5.0      +1.2   --        --      142,480  888.9 ps; 1,660 swaps, wires kept
H    de01ed6  ECO rnd 2   -2.9      -11.6     -5.0   --        0       142,574  888.9 ps; routed in 3 h 1 min
H    de01ed6  ECO rnd 3   +5.1      0.0       -5.0   --        --      142,574  888.9 ps; 42 swaps, hold swaps undone
H    de01ed6  ECO s-off   +5.1      0.0       -5.0   --        0       142,574  888.9 ps; hold, clk port skew miss
J    f4971ff  placement   +0.0      0.0       --     --        --      130,553  RTL mends, run H's flow
J    f4971ff  clock tree  -31.0     -1,254.0  -5.4   --        --      139,265  3,574 hold cells
J    f4971ff  global rt.  -1.8      -9.3      -1.6   0         --      140,595  922 repair cells, 59 min
J    f4971ff  det. rt. 1  --        --        --     --        10,422  140,595  iterations 0 and 1, 2 h 53 min
K    ffa373d  placement   +0.0      0.0       --     --        --      129,778  run J's RTL and flow, new synthesis
K    ffa373d  clock tree  -85.7     -13,441   -5.5   --        --      138,444  3,610 hold cells
K    ffa373d  global rt.  -4.5      -16.1     -7.7   0         --      140,052  1,036 repair cells, 41 min
K    ffa373d  det. rt. 1  --        --        --     --        10,314  140,052  iterations 0 and 1, 2 h 9 min
L    ffa373d  placement   +0.0      0.0       --     --        --      130,245  run K's flow, new synthesis
L    ffa373d  clock tree  -33.7     -572.5    -4.8   --        --      139,126  3,881 hold cells
L    ffa373d  global rt.  -19.5     -159.1    -2.3   0         --      140,335  671 repair cells, 36 min
L    ffa373d  det. rt. 1  --        --        --     --        9,786   140,335  iterations 0 and 1, 2 h 14 min
L    ffa373d  det. rt. 2  --        --        --     --        14,447  140,335  incremental pass, then paused
===  =======  ==========  ========  ========  =====  ========  ======  =======  ===================================

The ECO rows are timed at 888.9 ps on each round's own extraction, and
the sign-off row by ``signoff run signoff/bannu_gpm_eco.toml``
(``runs/eco.rst``).

Run F's clock tree stage repaired setup from -174.7 ps (clock gate
enables, whose gates are clocked early) to -4.6 ps, then hold. At global
route, 18.1% of the routing resources were used; repair took setup from
-58.1 to -3.5 ps and hold from -23.0 to -0.8 ps, and the hold cells then
cost setup 21 ps. Run F's sign-off row is ``signoff run`` on the
extracted database at SS (setup) and FF (hold); its DRC column is the
router's violation count. Overflow is from a global route at the end of placement (11.4%
of the routing resources used in run B, 12.2% in run C). Cells are the
placed instances, taps and repair buffers included. Area in run C is
45,512 um2 of cells and macros, 53% of a 348.5 x 246.2 um core.

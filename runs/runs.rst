Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner (ss, 1.60 V,
100 C) in func unless a record says otherwise. A dash means that the stage did not produce the figure.

===  ==========  ========  ===============  ========  ========  ========  ========  =====  ============
No.  Date        Commit    Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area
===  ==========  ========  ===============  ========  ========  ========  ========  =====  ============
001  2026-12-23  e556fa2   synthesis        est. met  -         -         -         -      0.949 mm2
002  2026-12-23  2d373b4   placement        -0.96     -790      -         -         -      0.95 mm2 (synth)
003  2026-12-24  a8f172c   sign-off         +0.433    0         +0.083    -         0      1.179 mm2
004  2026-12-24  096ac4e   sign-off         +0.433    0         +0.083    141 adj.  0      1.179 mm2
005  2026-12-24  41c9e83   sign-off         +0.291    0         +0.064    50 adj.   0      1.176 mm2
006  2026-12-24  41c9e83   sign-off (PASS)  +0.291    0         +0.064    50 adj.   0      1.176 mm2
007  2026-12-24  8b89f0c   sign-off (PASS)  +0.291    0         +0.064    50 adj.   0      1.176 mm2
008  2026-12-24  3eb63c0   ECO (PASS)       +0.300    0         +0.035    -         0      1.178 mm2
009  2026-12-24  fe7ac68   sign-off (PASS)  +0.291    0         +0.064    50 adj.   0      1.176 mm2
010  2026-12-24  083d339   ECO (FAIL goal)  +0.290    0         +0.046    -         0      1.178 mm2
011  2026-12-24  a28a7b0   sign-off (PASS)  +0.114    0         +0.076    77 adj.   0      1.199 mm2
012  2026-12-24  d101260   sign-off (PASS)  +0.114    0         +0.076    77 adj.   0      1.199 mm2
012  2026-12-24  202b930   ECO (FAIL goal)  +0.183    0         +0.056    -         0      1.201 mm2
013  2026-12-25  ff89f5b   sign-off (PASS)  +0.114    0         +0.076    77 adj.   0      1.199 mm2
013  2026-12-25  ff89f5b   ECO (PASS)       +0.168    0         +0.056    -         0      1.201 mm2
014  2026-12-25  4766dac   sign-off (OPEN)  +0.703    0         +0.085    51 adj.   0      1.201 mm2
014  2026-12-25  72fc09d   ECO (FAIL goal)  +0.657    0         +0.064    -         -      -
015  2026-12-25  2aa8a64   ECO (goals met)  +0.715    0         +0.064    -         -      -
016  2026-12-25  d045961   sign-off (OPEN)  +0.703    0         +0.085    51 adj.   0      1.201 mm2
016  2026-12-25  d045961   ECO (OPEN)       +0.715    0         +0.064    -         0      1.203 mm2
017  2026-12-25  4f73a2c   power breakdown  -         -         -         -         -      -
018  2026-12-25  384058b   sign-off (part)  +0.402    0         +0.110    112 adj.  -      1.191 mm2
019  2026-12-25  569f3d9   sign-off (FAIL)  +0.804    0         +0.107    130 adj.  0      1.201 mm2
019  2026-12-25  821fb02   ECO (part)       +0.814    -         +0.074    -         -      -
020  2026-12-25  cfcd0c8   sign-off (PASS)  +0.798    0         +0.102    115 adj.  0      1.197 mm2
020  2026-12-25  cfcd0c8   ECO (PASS)       +0.857    0         +0.081    -         0      1.198 mm2
021  2026-12-25  b736a58   route (flow)     +0.624    0         +0.115    119 adj.  0      1.215 mm2
022  2026-12-25  401ed4b   sign-off (PASS)  +0.808    0         +0.099    138 adj.  0      1.215 mm2
022  2026-12-25  47fdeab   ECO (part)       +0.823    -         +0.035    -         -      -
023  2026-12-25  04cf1fa   sign-off (PASS)  +0.808    0         +0.099    138 adj.  0      1.215 mm2
023  2026-12-25  04cf1fa   ECO (PASS)       +0.823    0         +0.035    -         0      1.218 mm2
024  2026-12-26  fe78cfb   sign-off (part)  +0.710    0         +0.084    44 adj.   -      -
024  2026-12-26  024d0fc   ECO (part)       +0.752    -         +0.063    -         -      -
024  2026-12-26  fce38d7   sign-off (part)  +0.712    0         +0.084    48 adj.   -      -
024  2026-12-26  62373f3   ECO (part)       +0.792    -         +0.002    -         -      -
025  2026-12-26  691886d   sign-off (PASS)  +0.712    0         +0.084    48 adj.   0      1.222 mm2
025  2026-12-26  691886d   ECO (PASS)       +0.792    0         +0.002    -         0      1.226 mm2
026  2026-12-26  d14793c   sign-off (part)  +0.729    0         +0.084    138 adj.  -      -
026  2026-12-26  d14793c   ECO (flow FAIL)  +0.187    -         +0.068    -         -      -
026  2026-12-26  0cef88b   ECO (part)       +0.742    -         +0.065    -         -      -
027  2026-12-26  12042da   sign-off (PASS)  +0.729    0         +0.084    138 adj.  0      1.232 mm2
027  2026-12-26  12042da   ECO (PASS)       +0.742    0         +0.065    -         0      1.236 mm2
===  ==========  ========  ===============  ========  ========  ========  ========  =====  ============

==============================================================================
Layout runs
==============================================================================

Every layout run that decided something is listed below, with the stage that it
reached. Setup figures are at the slow corner, and hold is the worse of the slow
and fast corners once the clock tree stands (placement runs time hold at the slow
corner with ideal clocks). Overflow is in global-routing tracks and DRC in router
markers. Area is the cell area without fill, in um2. A dash marks a figure that the
stage does not give, and n/r one that the run did not record. The records beside
this table give the paths and reasons.

========  =========  ===============  =============  ========  ==========  ======  ========  =====  =======  =======
Run       Level      Record           Stage          WNS ps    TNS ps      Hold    Overflow  DRC    Area     Cells
========  =========  ===============  =============  ========  ==========  ======  ========  =====  =======  =======
P1        partition  place-first      detail place   -129.2    -106,096    18.3    -         -      n/r      51,975
P2        partition  place-first      detail place   -4.9      -4.9        15.0    -         -      n/r      51,975
P3        partition  place-first      detail place   +9.0      0           14.9    -         -      n/r      52,060
T-A       top        place-first      detail place   -327.7    -44,523     20.3    -         -      n/r      85,248
T-B       top        place-first      detail place   -578.5    -399,161    22.8    -         -      n/r      98,037
T-C       top        place-first      detail place   -497.2    -502,828    18.4    -         -      n/r      86,350
T-D       top        place-first      detail place   -621.1    -72,441     24.5    -         -      n/r      93,074
T-E       top        place-first      detail place   -258.0    -17,100     24.4    -         -      n/r      87,687
T-F       top        place-first      detail place   -302.7    -14,876     24.3    -         -      n/r      86,848
R1        partition  route-first      final          +6.5      0           3.6     0         0      21,450   57,717
R2        partition  route-first      final          +8.1      0           3.5     0         0      21,520   57,769
R3        partition  route-first      final          +10.7     0           3.8     0         0      21,517   57,878
R4        partition  route-first      final          -25.3     -1,229      -35.3   0         0      21,601   59,093
R5        partition  route-first      final          +18.2     0           5.7     0         0      21,615   59,469
R6        partition  route-first      final          +20.7     0           -2.5    0         0      21,681   60,385
R7        partition  route-first      final          +14.6     0           -3.4    0         0      21,752   61,163
T-G       top        route-first      global route   -839.4    -662,457    0.9     34        -      152,852  152,557
T-H       top        route-first      global route   -574.9    -787,778    0.9     46        -      150,099  121,352
T-I       top        route-first      global route   -956.9    -4,311,361  -148.5  6,716     -      151,976  134,821
T-J       top        route-first      global route   -613.2    -174,788    1.3     56        -      150,577  114,469
T-K       top        route-first      global route   -668.9    -448,726    -8.5    6         -      149,902  115,084
T-L       top        route-first      global route   -476.5    -172,720    1.4     3         -      151,276  120,576
T-M       top        route-first      global route   -290.9    -253,477    -6.1    41        -      151,238  121,766
T-N       top        route-first      global route   -505.4    -287,046    0.5     6         -      150,811  118,697
T-O       top        route-first      global route   -562.8    -376,910    -80.2   2         -      151,261  119,198
T-P       top        route-first      final          -388.6    -222,206    -15.5   3         739    150,965  125,148
T-Q       top        route-first      final          -447.5    -295,049    -2.1    4         811    150,932  123,092
U0        top        top-rtl-timing   detail place   -222.2    -19,700     n/r     -         -      n/r      n/r
U21       top        top-rtl-timing   detail place   -136.0    -5,910      n/r     -         -      n/r      n/r
V3        top        top-rtl-timing   detail place   -63.3     -2,860      n/r     -         -      n/r      n/r
CI-P      partition  (CI, bcc9fc4)    detail place   -4.3      -4.3        14.8    -         -      20,899   52,066
CI-T      top        (CI, bcc9fc4)    detail place   -88.7     -2,822      24.4    -         -      148,736  97,148
P4        partition  top-routing      detail place   +16.9     0           14.8    -         -      20,870   51,780
R8        partition  top-routing      final          +9.7      0           3.5     0         0      21,519   58,541
T-R       top        top-routing      final          -146.2    -45,720     -11.0   4         784    152,305  127,096
T-S       top        top-routing      final          -136.5    -20,640     -12.5   11        46     152,353  130,593
T-U       top        top-routing      global route   -138.4    -132,170    -54.5   6         -      152,346  131,763
R9        partition  top-routing      final          +13.4     0           6.5     0         0      21,819   62,385
T-V       top        top-routing      final          -147.0    -53,340     -22.9   7         7      153,118  133,972
T-W       top        top-clock        final          -203.3    -14,890     4.4     8         13     152,954  129,953
T-W1      top        top-clock        routed repair  -97.4     -9,489      4.5     8         30     152,988  130,258
T-W2      top        top-clock        routed repair  -44.5     -9,144      4.5     8         20     152,992  130,286
T-X       top        top-corners      detail route   -119.8    -31,155     3.0     5         0      152,980  131,256
T-X1      top        top-corners      routed repair  -40.3     -2,462      0.2     5         130    153,035  131,968
T-X2      top        top-corners      routed repair  -81.8     -9,167      -0.7    5         3,081  153,035  131,968
T-X3      top        top-corners      final          -43.1     -8,186      0.2     5         0      153,035  131,968
T-Y0      top        top-stage        global route   -463.1    -289,970    -116.7  181       -      153,938  137,999
T-Y1      top        top-stage        global route   -229.9    -412,430    -6.1    7         -      153,554  134,271
T-Y2      top        top-stage        global route   -205.7    -184,831    -63.1   6         -      153,423  132,670
T-Y4      top        top-stage        global route   -116.3    -73,378     -23.9   1         -      152,964  130,187
T-Y5      top        top-stage        global route   -178.8    -121,825    2.4     5         -      152,980  131,256
T-Y6      top        top-stage        global route   -435.5    -1,402,577  -178.5  58        -      154,016  139,816
T-Y7      top        top-stage        global route   -357.3    -892,113    -203.5  637       -      155,715  150,406
T-Y8      top        top-stage        detail place   -163.6    -13,880     23.2    -         -      150,428  103,335
T-Y9      top        top-stage        global route   -80.8     -15,700     -7.7    2         -      153,315  126,179
T-Y10     top        top-stage        detail place   -120.2    -466        24.4    -         -      150,489  103,262
T-Y11     top        top-stage        global route   -113.3    -47,872     -89.7   5         -      153,535  128,432
T-Y12     top        top-stage        final          -46.8     -1,154      1.7     0         0      153,827  130,933
T-Y12R    top        top-stage        final          -1.3      -1.3        1.6     0         0      153,839  130,957
T-Y12M    top        top-stage        final          -1.1      -1.5        1.4     0         0      153,900  131,335
T-Y13     top        top-stage        final          -1.1      -1.5        1.4     0         0      153,900  131,335
T-Y14     top        top-stage        final          -21.2     -590.9      1.8     1         0      154,155  130,981
T-Y15     top        top-stage        final          +0.7      0           1.7     0         0      153,823  130,580
T-Y16     top        top-stage        final          +1.4      0           3.0     0         0      153,823  130,581
T-Y17     top        top-stage        final          +1.5      0           3.0     0         0      153,823  130,581
R10-0     partition  port-mends       final          -24.0     -33.5       -0.7    0         0      21,834   61,643
R10a      partition  port-mends       final          +0.2      0           5.5     0         0      21,661   59,885
R10       partition  port-mends       final          +2.0      0           3.7     0         0      21,721   60,666
T-Y18-0   top        port-mends       global route   -337.0    -506,795    -17.4   5         -      154,815  138,536
T-Y18     top        port-mends       final          -37.5     -1,192      2.6     5         0      153,824  130,455
T-Y18b    top        port-mends       reroute        -44.5     -1,684      4.2     9         0      154,391  130,182
T-Y19a    top        top-gates        final          -36.0     -799.1      1.1     7         0      153,512  121,088
T-Y19d    top        top-gates        global route   -112.6    -15,382     1.5     9         -      153,882  124,078
T-Y19e    top        top-gates        clock tree     -60.1     -1,533      -0.5    -         -      151,203  113,526
T-Y19     top        top-gates        routed repair  -15.5     -29.5       -0.7    17        18     152,644  121,833
T-Y19c    top        top-gates        global route   -146.6    -7,299      -29.6   7         -      152,742  120,960
T-Y19f    top        top-gates        global route   -303.8    -424,970    -30.4   8         -      154,334  132,134
T-Y20-0   top        top-gates        reroute        -69.8     -1,726      -0.0    10        0      153,508  123,283
T-Y20c    top        top-gates        global route   -159.5    -51,569     -14.7   16        -      152,976  125,716
T-Y20d    top        top-gates        clock tree     -7.0      -60.1       -128.5  -         -      151,672  107,941
T-Y20e    top        top-gates        global route   -146.5    -21,391     3.8     5         -      153,153  123,535
T-Y20f    top        top-gates        global route   -147.4    -36,332     -132.6  11        -      152,680  120,239
T-Y20g    top        top-gates        global route   -140.7    -27,404     -67.0   10        -      153,269  120,583
T-Y20a    top        top-gates        global route   -193.3    -5,447      1.1     7         -      152,984  124,172
T-Y20     top        top-gates        final          -9.2      -20.8       2.6     5         0      153,309  123,067
T-Y20b    top        top-gates        global route   -72.0     -4,016      -7.4    22        -      153,392  122,580
T-Y21a    top        top-gates        balance        -16.5     -185.3      -9.7    5         0      153,309  123,071
T-Y21     top        top-gates        final          -10.3     -25.4       1.7     5         0      153,311  123,100
T-Y22     top        top-gates        final          +1.5      0           1.1     5         0      153,311  123,099
========  =========  ===============  =============  ========  ==========  ======  ========  =====  =======  =======

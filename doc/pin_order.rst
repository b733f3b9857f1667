.. ===========================================================================
.. pin_order.rst
.. Pixel pin order on the top's notch edges
.. ===========================================================================

===================================
Warp-Demosaic Unit: Pixel Pin Order
===================================

1 Notch Edges
=============

The pixel outputs and readies of ``wdu_top`` leave on the two edges of the
north-east notch, where the display-link controller sits. Streams 0 to 3 use
the vertical edge and streams 4 to 7 the horizontal edge. Coordinates are in
um from the south-west corner of the die, and each is the centre of the
pin's shape. The edges are listed below.

========== ====== =========== ================== ==== ==============
Edge       Facing Line (um)   Span (um)          Pins Order
========== ====== =========== ================== ==== ==============
Vertical   East   x = 617.058 260.820 to 474.660 136  north to south
Horizontal North  y = 260.820 617.058 to 949.320 136  west to east
========== ====== =========== ================== ==== ==============

2 Vertical Edge
===============

The pins of the vertical edge are listed below in their order along it, from
north to south.

======== ================ ========= ===== ======= =======
Position Pin              Direction Layer x (um)  y (um)
======== ================ ========= ===== ======= =======
0        ``pix0_valid``   output    M6    616.866 474.000
1        ``pix0_sof``     output    M6    616.866 473.872
2        ``pix0_eol``     output    M6    616.866 473.744
3        ``pix0_rgb[29]`` output    M6    616.866 473.616
4        ``pix0_rgb[28]`` output    M6    616.866 473.488
5        ``pix0_rgb[27]`` output    M6    616.866 473.360
6        ``pix0_rgb[26]`` output    M6    616.866 473.232
7        ``pix0_rgb[25]`` output    M6    616.866 473.104
8        ``pix0_rgb[24]`` output    M6    616.866 472.976
9        ``pix0_rgb[23]`` output    M6    616.866 472.848
10       ``pix0_rgb[22]`` output    M6    616.866 472.720
11       ``pix0_rgb[21]`` output    M6    616.866 472.592
12       ``pix0_rgb[20]`` output    M6    616.866 472.464
13       ``pix0_rgb[19]`` output    M6    616.866 472.336
14       ``pix0_rgb[18]`` output    M6    616.866 472.208
15       ``pix0_rgb[17]`` output    M6    616.866 472.080
16       ``pix0_rgb[16]`` output    M6    616.866 471.952
17       ``pix0_rgb[15]`` output    M6    616.866 471.824
18       ``pix0_rgb[14]`` output    M6    616.866 471.696
19       ``pix0_rgb[13]`` output    M6    616.866 471.568
20       ``pix0_rgb[12]`` output    M6    616.866 471.440
21       ``pix0_rgb[11]`` output    M6    616.866 471.312
22       ``pix0_rgb[10]`` output    M6    616.866 471.184
23       ``pix0_rgb[9]``  output    M6    616.866 471.056
24       ``pix0_rgb[8]``  output    M6    616.866 470.928
25       ``pix0_rgb[7]``  output    M6    616.866 470.800
26       ``pix0_rgb[6]``  output    M6    616.866 470.672
27       ``pix0_rgb[5]``  output    M6    616.866 470.544
28       ``pix0_rgb[4]``  output    M6    616.866 470.416
29       ``pix0_rgb[3]``  output    M6    616.866 470.288
30       ``pix0_rgb[2]``  output    M6    616.866 470.160
31       ``pix0_rgb[1]``  output    M6    616.866 470.032
32       ``pix0_rgb[0]``  output    M6    616.866 469.904
33       ``pix0_ready``   input     M6    616.866 469.776
34       ``pix1_valid``   output    M6    616.866 469.648
35       ``pix1_sof``     output    M6    616.866 469.520
36       ``pix1_eol``     output    M6    616.866 469.392
37       ``pix1_rgb[29]`` output    M6    616.866 469.264
38       ``pix1_rgb[28]`` output    M6    616.866 469.136
39       ``pix1_rgb[27]`` output    M6    616.866 469.008
40       ``pix1_rgb[26]`` output    M6    616.866 468.880
41       ``pix1_rgb[25]`` output    M6    616.866 468.752
42       ``pix1_rgb[24]`` output    M6    616.866 468.624
43       ``pix1_rgb[23]`` output    M6    616.866 468.496
44       ``pix1_rgb[22]`` output    M6    616.866 468.368
45       ``pix1_rgb[21]`` output    M6    616.866 468.240
46       ``pix1_rgb[20]`` output    M6    616.866 468.112
47       ``pix1_rgb[19]`` output    M6    616.866 467.984
48       ``pix1_rgb[18]`` output    M6    616.866 467.856
49       ``pix1_rgb[17]`` output    M6    616.866 467.728
50       ``pix1_rgb[16]`` output    M6    616.866 467.600
51       ``pix1_rgb[15]`` output    M6    616.866 467.472
52       ``pix1_rgb[14]`` output    M6    616.866 467.344
53       ``pix1_rgb[13]`` output    M6    616.866 467.216
54       ``pix1_rgb[12]`` output    M6    616.866 467.088
55       ``pix1_rgb[11]`` output    M6    616.866 466.960
56       ``pix1_rgb[10]`` output    M6    616.866 466.832
57       ``pix1_rgb[9]``  output    M6    616.866 466.704
58       ``pix1_rgb[8]``  output    M6    616.866 466.576
59       ``pix1_rgb[7]``  output    M6    616.866 466.448
60       ``pix1_rgb[6]``  output    M6    616.866 466.320
61       ``pix1_rgb[5]``  output    M6    616.866 466.192
62       ``pix1_rgb[4]``  output    M6    616.866 466.064
63       ``pix1_rgb[3]``  output    M6    616.866 465.936
64       ``pix1_rgb[2]``  output    M6    616.866 465.808
65       ``pix1_rgb[1]``  output    M6    616.866 465.680
66       ``pix1_rgb[0]``  output    M6    616.866 465.552
67       ``pix1_ready``   input     M6    616.866 465.424
68       ``pix2_valid``   output    M6    616.866 465.296
69       ``pix2_sof``     output    M6    616.866 465.168
70       ``pix2_eol``     output    M6    616.866 465.040
71       ``pix2_rgb[29]`` output    M6    616.866 464.912
72       ``pix2_rgb[28]`` output    M6    616.866 464.784
73       ``pix2_rgb[27]`` output    M6    616.866 464.656
74       ``pix2_rgb[26]`` output    M6    616.866 464.528
75       ``pix2_rgb[25]`` output    M6    616.866 464.400
76       ``pix2_rgb[24]`` output    M6    616.866 464.272
77       ``pix2_rgb[23]`` output    M6    616.866 464.144
78       ``pix2_rgb[22]`` output    M6    616.866 464.016
79       ``pix2_rgb[21]`` output    M6    616.866 463.888
80       ``pix2_rgb[20]`` output    M6    616.866 463.760
81       ``pix2_rgb[19]`` output    M6    616.866 463.632
82       ``pix2_rgb[18]`` output    M6    616.866 463.504
83       ``pix2_rgb[17]`` output    M6    616.866 463.376
84       ``pix2_rgb[16]`` output    M6    616.866 463.248
85       ``pix2_rgb[15]`` output    M6    616.866 463.120
86       ``pix2_rgb[14]`` output    M6    616.866 462.992
87       ``pix2_rgb[13]`` output    M6    616.866 462.864
88       ``pix2_rgb[12]`` output    M6    616.866 462.736
89       ``pix2_rgb[11]`` output    M6    616.866 462.608
90       ``pix2_rgb[10]`` output    M6    616.866 462.480
91       ``pix2_rgb[9]``  output    M6    616.866 462.352
92       ``pix2_rgb[8]``  output    M6    616.866 462.224
93       ``pix2_rgb[7]``  output    M6    616.866 462.096
94       ``pix2_rgb[6]``  output    M6    616.866 461.968
95       ``pix2_rgb[5]``  output    M6    616.866 461.840
96       ``pix2_rgb[4]``  output    M6    616.866 461.712
97       ``pix2_rgb[3]``  output    M6    616.866 461.584
98       ``pix2_rgb[2]``  output    M6    616.866 461.456
99       ``pix2_rgb[1]``  output    M6    616.866 461.328
100      ``pix2_rgb[0]``  output    M6    616.866 461.200
101      ``pix2_ready``   input     M6    616.866 461.072
102      ``pix3_valid``   output    M6    616.866 460.944
103      ``pix3_sof``     output    M6    616.866 460.816
104      ``pix3_eol``     output    M6    616.866 460.688
105      ``pix3_rgb[29]`` output    M6    616.866 460.560
106      ``pix3_rgb[28]`` output    M6    616.866 460.432
107      ``pix3_rgb[27]`` output    M6    616.866 460.304
108      ``pix3_rgb[26]`` output    M6    616.866 460.176
109      ``pix3_rgb[25]`` output    M6    616.866 460.048
110      ``pix3_rgb[24]`` output    M6    616.866 459.920
111      ``pix3_rgb[23]`` output    M6    616.866 459.792
112      ``pix3_rgb[22]`` output    M6    616.866 459.664
113      ``pix3_rgb[21]`` output    M6    616.866 459.536
114      ``pix3_rgb[20]`` output    M6    616.866 459.408
115      ``pix3_rgb[19]`` output    M6    616.866 459.280
116      ``pix3_rgb[18]`` output    M6    616.866 459.152
117      ``pix3_rgb[17]`` output    M6    616.866 459.024
118      ``pix3_rgb[16]`` output    M6    616.866 458.896
119      ``pix3_rgb[15]`` output    M6    616.866 458.768
120      ``pix3_rgb[14]`` output    M6    616.866 458.640
121      ``pix3_rgb[13]`` output    M6    616.866 458.512
122      ``pix3_rgb[12]`` output    M6    616.866 458.384
123      ``pix3_rgb[11]`` output    M6    616.866 458.256
124      ``pix3_rgb[10]`` output    M6    616.866 458.128
125      ``pix3_rgb[9]``  output    M6    616.866 458.000
126      ``pix3_rgb[8]``  output    M6    616.866 457.872
127      ``pix3_rgb[7]``  output    M6    616.866 457.744
128      ``pix3_rgb[6]``  output    M6    616.866 457.616
129      ``pix3_rgb[5]``  output    M6    616.866 457.488
130      ``pix3_rgb[4]``  output    M6    616.866 457.360
131      ``pix3_rgb[3]``  output    M6    616.866 457.232
132      ``pix3_rgb[2]``  output    M6    616.866 457.104
133      ``pix3_rgb[1]``  output    M6    616.866 456.976
134      ``pix3_rgb[0]``  output    M6    616.866 456.848
135      ``pix3_ready``   input     M6    616.866 456.720
======== ================ ========= ===== ======= =======

3 Horizontal Edge
=================

The pins of the horizontal edge are listed below in their order along it,
from west to east.

======== ================ ========= ===== ======= =======
Position Pin              Direction Layer x (um)  y (um)
======== ================ ========= ===== ======= =======
0        ``pix4_valid``   output    M7    617.680 260.628
1        ``pix4_sof``     output    M7    617.808 260.628
2        ``pix4_eol``     output    M7    617.936 260.628
3        ``pix4_rgb[29]`` output    M7    618.064 260.628
4        ``pix4_rgb[28]`` output    M7    618.192 260.628
5        ``pix4_rgb[27]`` output    M7    618.320 260.628
6        ``pix4_rgb[26]`` output    M7    618.448 260.628
7        ``pix4_rgb[25]`` output    M7    618.576 260.628
8        ``pix4_rgb[24]`` output    M7    618.704 260.628
9        ``pix4_rgb[23]`` output    M7    618.832 260.628
10       ``pix4_rgb[22]`` output    M7    618.960 260.628
11       ``pix4_rgb[21]`` output    M7    619.088 260.628
12       ``pix4_rgb[20]`` output    M7    619.216 260.628
13       ``pix4_rgb[19]`` output    M7    619.344 260.628
14       ``pix4_rgb[18]`` output    M7    619.472 260.628
15       ``pix4_rgb[17]`` output    M7    619.600 260.628
16       ``pix4_rgb[16]`` output    M7    619.728 260.628
17       ``pix4_rgb[15]`` output    M7    619.856 260.628
18       ``pix4_rgb[14]`` output    M7    619.984 260.628
19       ``pix4_rgb[13]`` output    M7    620.112 260.628
20       ``pix4_rgb[12]`` output    M7    620.240 260.628
21       ``pix4_rgb[11]`` output    M7    620.368 260.628
22       ``pix4_rgb[10]`` output    M7    620.496 260.628
23       ``pix4_rgb[9]``  output    M7    620.624 260.628
24       ``pix4_rgb[8]``  output    M7    620.752 260.628
25       ``pix4_rgb[7]``  output    M7    620.880 260.628
26       ``pix4_rgb[6]``  output    M7    621.008 260.628
27       ``pix4_rgb[5]``  output    M7    621.136 260.628
28       ``pix4_rgb[4]``  output    M7    621.264 260.628
29       ``pix4_rgb[3]``  output    M7    621.392 260.628
30       ``pix4_rgb[2]``  output    M7    621.520 260.628
31       ``pix4_rgb[1]``  output    M7    621.648 260.628
32       ``pix4_rgb[0]``  output    M7    621.776 260.628
33       ``pix4_ready``   input     M7    621.904 260.628
34       ``pix5_valid``   output    M7    622.032 260.628
35       ``pix5_sof``     output    M7    622.160 260.628
36       ``pix5_eol``     output    M7    622.288 260.628
37       ``pix5_rgb[29]`` output    M7    622.416 260.628
38       ``pix5_rgb[28]`` output    M7    622.544 260.628
39       ``pix5_rgb[27]`` output    M7    622.672 260.628
40       ``pix5_rgb[26]`` output    M7    622.800 260.628
41       ``pix5_rgb[25]`` output    M7    622.928 260.628
42       ``pix5_rgb[24]`` output    M7    623.056 260.628
43       ``pix5_rgb[23]`` output    M7    623.184 260.628
44       ``pix5_rgb[22]`` output    M7    623.312 260.628
45       ``pix5_rgb[21]`` output    M7    623.440 260.628
46       ``pix5_rgb[20]`` output    M7    623.568 260.628
47       ``pix5_rgb[19]`` output    M7    623.696 260.628
48       ``pix5_rgb[18]`` output    M7    623.824 260.628
49       ``pix5_rgb[17]`` output    M7    623.952 260.628
50       ``pix5_rgb[16]`` output    M7    624.080 260.628
51       ``pix5_rgb[15]`` output    M7    624.208 260.628
52       ``pix5_rgb[14]`` output    M7    624.336 260.628
53       ``pix5_rgb[13]`` output    M7    624.464 260.628
54       ``pix5_rgb[12]`` output    M7    624.592 260.628
55       ``pix5_rgb[11]`` output    M7    624.720 260.628
56       ``pix5_rgb[10]`` output    M7    624.848 260.628
57       ``pix5_rgb[9]``  output    M7    624.976 260.628
58       ``pix5_rgb[8]``  output    M7    625.104 260.628
59       ``pix5_rgb[7]``  output    M7    625.232 260.628
60       ``pix5_rgb[6]``  output    M7    625.360 260.628
61       ``pix5_rgb[5]``  output    M7    625.488 260.628
62       ``pix5_rgb[4]``  output    M7    625.616 260.628
63       ``pix5_rgb[3]``  output    M7    625.744 260.628
64       ``pix5_rgb[2]``  output    M7    625.872 260.628
65       ``pix5_rgb[1]``  output    M7    626.000 260.628
66       ``pix5_rgb[0]``  output    M7    626.128 260.628
67       ``pix5_ready``   input     M7    626.256 260.628
68       ``pix6_valid``   output    M7    626.384 260.628
69       ``pix6_sof``     output    M7    626.512 260.628
70       ``pix6_eol``     output    M7    626.640 260.628
71       ``pix6_rgb[29]`` output    M7    626.768 260.628
72       ``pix6_rgb[28]`` output    M7    626.896 260.628
73       ``pix6_rgb[27]`` output    M7    627.024 260.628
74       ``pix6_rgb[26]`` output    M7    627.152 260.628
75       ``pix6_rgb[25]`` output    M7    627.280 260.628
76       ``pix6_rgb[24]`` output    M7    627.408 260.628
77       ``pix6_rgb[23]`` output    M7    627.536 260.628
78       ``pix6_rgb[22]`` output    M7    627.664 260.628
79       ``pix6_rgb[21]`` output    M7    627.792 260.628
80       ``pix6_rgb[20]`` output    M7    627.920 260.628
81       ``pix6_rgb[19]`` output    M7    628.048 260.628
82       ``pix6_rgb[18]`` output    M7    628.176 260.628
83       ``pix6_rgb[17]`` output    M7    628.304 260.628
84       ``pix6_rgb[16]`` output    M7    628.432 260.628
85       ``pix6_rgb[15]`` output    M7    628.560 260.628
86       ``pix6_rgb[14]`` output    M7    628.688 260.628
87       ``pix6_rgb[13]`` output    M7    628.816 260.628
88       ``pix6_rgb[12]`` output    M7    628.944 260.628
89       ``pix6_rgb[11]`` output    M7    629.072 260.628
90       ``pix6_rgb[10]`` output    M7    629.200 260.628
91       ``pix6_rgb[9]``  output    M7    629.328 260.628
92       ``pix6_rgb[8]``  output    M7    629.456 260.628
93       ``pix6_rgb[7]``  output    M7    629.584 260.628
94       ``pix6_rgb[6]``  output    M7    629.712 260.628
95       ``pix6_rgb[5]``  output    M7    629.840 260.628
96       ``pix6_rgb[4]``  output    M7    629.968 260.628
97       ``pix6_rgb[3]``  output    M7    630.096 260.628
98       ``pix6_rgb[2]``  output    M7    630.224 260.628
99       ``pix6_rgb[1]``  output    M7    630.352 260.628
100      ``pix6_rgb[0]``  output    M7    630.480 260.628
101      ``pix6_ready``   input     M7    630.608 260.628
102      ``pix7_valid``   output    M7    630.736 260.628
103      ``pix7_sof``     output    M7    630.864 260.628
104      ``pix7_eol``     output    M7    630.992 260.628
105      ``pix7_rgb[29]`` output    M7    631.120 260.628
106      ``pix7_rgb[28]`` output    M7    631.248 260.628
107      ``pix7_rgb[27]`` output    M7    631.376 260.628
108      ``pix7_rgb[26]`` output    M7    631.504 260.628
109      ``pix7_rgb[25]`` output    M7    631.632 260.628
110      ``pix7_rgb[24]`` output    M7    631.760 260.628
111      ``pix7_rgb[23]`` output    M7    631.888 260.628
112      ``pix7_rgb[22]`` output    M7    632.016 260.628
113      ``pix7_rgb[21]`` output    M7    632.144 260.628
114      ``pix7_rgb[20]`` output    M7    632.272 260.628
115      ``pix7_rgb[19]`` output    M7    632.400 260.628
116      ``pix7_rgb[18]`` output    M7    632.528 260.628
117      ``pix7_rgb[17]`` output    M7    632.656 260.628
118      ``pix7_rgb[16]`` output    M7    632.784 260.628
119      ``pix7_rgb[15]`` output    M7    632.912 260.628
120      ``pix7_rgb[14]`` output    M7    633.040 260.628
121      ``pix7_rgb[13]`` output    M7    633.168 260.628
122      ``pix7_rgb[12]`` output    M7    633.296 260.628
123      ``pix7_rgb[11]`` output    M7    633.424 260.628
124      ``pix7_rgb[10]`` output    M7    633.552 260.628
125      ``pix7_rgb[9]``  output    M7    633.680 260.628
126      ``pix7_rgb[8]``  output    M7    633.808 260.628
127      ``pix7_rgb[7]``  output    M7    633.936 260.628
128      ``pix7_rgb[6]``  output    M7    634.064 260.628
129      ``pix7_rgb[5]``  output    M7    634.192 260.628
130      ``pix7_rgb[4]``  output    M7    634.320 260.628
131      ``pix7_rgb[3]``  output    M7    634.448 260.628
132      ``pix7_rgb[2]``  output    M7    634.576 260.628
133      ``pix7_rgb[1]``  output    M7    634.704 260.628
134      ``pix7_rgb[0]``  output    M7    634.832 260.628
135      ``pix7_ready``   input     M7    634.960 260.628
======== ================ ========= ===== ======= =======

4 Source
========

This document is generated by scripts/pin_order.py from the routed DEF
build/wdu_top/final/wdu_top.def of run 035 (SHA-256 507fcc1dcd032e14), and
``make pin-order`` writes it again.


# ----------------------------------------------------------------------------
# wdu_top.sources.toml
# Bump-pad supply sources of the top, generated
# ----------------------------------------------------------------------------

# Written by scripts/bump_sources.py from the top's grid: 16 um
# pads every 50 um for each rail, one source on every M9 strap
# under a pad. Do not edit; run make bump-sources.

[power]
sources.VDD = [["M9", 22.643, 25.000], ["M9", 29.087, 25.000], ["M9", 74.195, 25.000], ["M9", 80.639, 25.000], ["M9", 119.303, 25.000], ["M9", 125.747, 25.000], ["M9", 170.855, 25.000], ["M9", 177.299, 25.000], ["M9", 222.407, 25.000], ["M9", 228.851, 25.000], ["M9", 273.959, 25.000], ["M9", 280.403, 25.000], ["M9", 319.067, 25.000], ["M9", 325.511, 25.000], ["M9", 331.955, 25.000], ["M9", 370.619, 25.000], ["M9", 377.063, 25.000], ["M9", 422.171, 25.000], ["M9", 428.615, 25.000], ["M9", 473.723, 25.000], ["M9", 480.167, 25.000], ["M9", 518.831, 25.000], ["M9", 525.275, 25.000], ["M9", 531.719, 25.000], ["M9", 570.383, 25.000], ["M9", 576.827, 25.000], ["M9", 621.935, 25.000], ["M9", 628.379, 25.000], ["M9", 673.487, 25.000], ["M9", 679.931, 25.000], ["M9", 718.595, 25.000], ["M9", 725.039, 25.000], ["M9", 731.483, 25.000], ["M9", 770.147, 25.000], ["M9", 776.591, 25.000], ["M9", 821.699, 25.000], ["M9", 828.143, 25.000], ["M9", 873.251, 25.000], ["M9", 879.695, 25.000], ["M9", 918.359, 25.000], ["M9", 924.803, 25.000], ["M9", 931.247, 25.000], ["M9", 22.643, 75.000], ["M9", 29.087, 75.000], ["M9", 74.195, 75.000], ["M9", 80.639, 75.000], ["M9", 119.303, 75.000], ["M9", 125.747, 75.000], ["M9", 170.855, 75.000], ["M9", 177.299, 75.000], ["M9", 222.407, 75.000], ["M9", 228.851, 75.000], ["M9", 273.959, 75.000], ["M9", 280.403, 75.000], ["M9", 319.067, 75.000], ["M9", 325.511, 75.000], ["M9", 331.955, 75.000], ["M9", 370.619, 75.000], ["M9", 377.063, 75.000], ["M9", 422.171, 75.000], ["M9", 428.615, 75.000], ["M9", 473.723, 75.000], ["M9", 480.167, 75.000], ["M9", 518.831, 75.000], ["M9", 525.275, 75.000], ["M9", 531.719, 75.000], ["M9", 570.383, 75.000], ["M9", 576.827, 75.000], ["M9", 621.935, 75.000], ["M9", 628.379, 75.000], ["M9", 673.487, 75.000], ["M9", 679.931, 75.000], ["M9", 718.595, 75.000], ["M9", 725.039, 75.000], ["M9", 731.483, 75.000], ["M9", 770.147, 75.000], ["M9", 776.591, 75.000], ["M9", 821.699, 75.000], ["M9", 828.143, 75.000], ["M9", 873.251, 75.000], ["M9", 879.695, 75.000], ["M9", 918.359, 75.000], ["M9", 924.803, 75.000], ["M9", 931.247, 75.000], ["M9", 22.643, 125.000], ["M9", 29.087, 125.000], ["M9", 74.195, 125.000], ["M9", 80.639, 125.000], ["M9", 119.303, 125.000], ["M9", 125.747, 125.000], ["M9", 170.855, 125.000], ["M9", 177.299, 125.000], ["M9", 222.407, 125.000], ["M9", 228.851, 125.000], ["M9", 273.959, 125.000], ["M9", 280.403, 125.000], ["M9", 319.067, 125.000], ["M9", 325.511, 125.000], ["M9", 331.955, 125.000], ["M9", 370.619, 125.000], ["M9", 377.063, 125.000], ["M9", 422.171, 125.000], ["M9", 428.615, 125.000], ["M9", 473.723, 125.000], ["M9", 480.167, 125.000], ["M9", 518.831, 125.000], ["M9", 525.275, 125.000], ["M9", 531.719, 125.000], ["M9", 570.383, 125.000], ["M9", 576.827, 125.000], ["M9", 621.935, 125.000], ["M9", 628.379, 125.000], ["M9", 673.487, 125.000], ["M9", 679.931, 125.000], ["M9", 718.595, 125.000], ["M9", 725.039, 125.000], ["M9", 731.483, 125.000], ["M9", 770.147, 125.000], ["M9", 776.591, 125.000], ["M9", 821.699, 125.000], ["M9", 828.143, 125.000], ["M9", 873.251, 125.000], ["M9", 879.695, 125.000], ["M9", 918.359, 125.000], ["M9", 924.803, 125.000], ["M9", 931.247, 125.000], ["M9", 22.643, 175.000], ["M9", 29.087, 175.000], ["M9", 74.195, 175.000], ["M9", 80.639, 175.000], ["M9", 119.303, 175.000], ["M9", 125.747, 175.000], ["M9", 170.855, 175.000], ["M9", 177.299, 175.000], ["M9", 222.407, 175.000], ["M9", 228.851, 175.000], ["M9", 273.959, 175.000], ["M9", 280.403, 175.000], ["M9", 319.067, 175.000], ["M9", 325.511, 175.000], ["M9", 331.955, 175.000], ["M9", 370.619, 175.000], ["M9", 377.063, 175.000], ["M9", 422.171, 175.000], ["M9", 428.615, 175.000], ["M9", 473.723, 175.000], ["M9", 480.167, 175.000], ["M9", 518.831, 175.000], ["M9", 525.275, 175.000], ["M9", 531.719, 175.000], ["M9", 570.383, 175.000], ["M9", 576.827, 175.000], ["M9", 621.935, 175.000], ["M9", 628.379, 175.000], ["M9", 673.487, 175.000], ["M9", 679.931, 175.000], ["M9", 718.595, 175.000], ["M9", 725.039, 175.000], ["M9", 731.483, 175.000], ["M9", 770.147, 175.000], ["M9", 776.591, 175.000], ["M9", 821.699, 175.000], ["M9", 828.143, 175.000], ["M9", 873.251, 175.000], ["M9", 879.695, 175.000], ["M9", 918.359, 175.000], ["M9", 924.803, 175.000], ["M9", 931.247, 175.000], ["M9", 22.643, 225.000], ["M9", 29.087, 225.000], ["M9", 74.195, 225.000], ["M9", 80.639, 225.000], ["M9", 119.303, 225.000], ["M9", 125.747, 225.000], ["M9", 170.855, 225.000], ["M9", 177.299, 225.000], ["M9", 222.407, 225.000], ["M9", 228.851, 225.000], ["M9", 273.959, 225.000], ["M9", 280.403, 225.000], ["M9", 319.067, 225.000], ["M9", 325.511, 225.000], ["M9", 331.955, 225.000], ["M9", 370.619, 225.000], ["M9", 377.063, 225.000], ["M9", 422.171, 225.000], ["M9", 428.615, 225.000], ["M9", 473.723, 225.000], ["M9", 480.167, 225.000], ["M9", 518.831, 225.000], ["M9", 525.275, 225.000], ["M9", 531.719, 225.000], ["M9", 570.383, 225.000], ["M9", 576.827, 225.000], ["M9", 621.935, 225.000], ["M9", 628.379, 225.000], ["M9", 673.487, 225.000], ["M9", 679.931, 225.000], ["M9", 718.595, 225.000], ["M9", 725.039, 225.000], ["M9", 731.483, 225.000], ["M9", 770.147, 225.000], ["M9", 776.591, 225.000], ["M9", 821.699, 225.000], ["M9", 828.143, 225.000], ["M9", 873.251, 225.000], ["M9", 879.695, 225.000], ["M9", 918.359, 225.000], ["M9", 924.803, 225.000], ["M9", 931.247, 225.000], ["M9", 22.643, 275.000], ["M9", 29.087, 275.000], ["M9", 74.195, 275.000], ["M9", 80.639, 275.000], ["M9", 119.303, 275.000], ["M9", 125.747, 275.000], ["M9", 170.855, 275.000], ["M9", 177.299, 275.000], ["M9", 222.407, 275.000], ["M9", 228.851, 275.000], ["M9", 273.959, 275.000], ["M9", 280.403, 275.000], ["M9", 319.067, 275.000], ["M9", 325.511, 275.000], ["M9", 331.955, 275.000], ["M9", 370.619, 275.000], ["M9", 377.063, 275.000], ["M9", 422.171, 275.000], ["M9", 428.615, 275.000], ["M9", 473.723, 275.000], ["M9", 480.167, 275.000], ["M9", 518.831, 275.000], ["M9", 525.275, 275.000], ["M9", 531.719, 275.000], ["M9", 570.383, 275.000], ["M9", 576.827, 275.000], ["M9", 22.643, 325.000], ["M9", 29.087, 325.000], ["M9", 74.195, 325.000], ["M9", 80.639, 325.000], ["M9", 119.303, 325.000], ["M9", 125.747, 325.000], ["M9", 170.855, 325.000], ["M9", 177.299, 325.000], ["M9", 222.407, 325.000], ["M9", 228.851, 325.000], ["M9", 273.959, 325.000], ["M9", 280.403, 325.000], ["M9", 319.067, 325.000], ["M9", 325.511, 325.000], ["M9", 331.955, 325.000], ["M9", 370.619, 325.000], ["M9", 377.063, 325.000], ["M9", 422.171, 325.000], ["M9", 428.615, 325.000], ["M9", 473.723, 325.000], ["M9", 480.167, 325.000], ["M9", 518.831, 325.000], ["M9", 525.275, 325.000], ["M9", 531.719, 325.000], ["M9", 570.383, 325.000], ["M9", 576.827, 325.000], ["M9", 22.643, 375.000], ["M9", 29.087, 375.000], ["M9", 74.195, 375.000], ["M9", 80.639, 375.000], ["M9", 119.303, 375.000], ["M9", 125.747, 375.000], ["M9", 170.855, 375.000], ["M9", 177.299, 375.000], ["M9", 222.407, 375.000], ["M9", 228.851, 375.000], ["M9", 273.959, 375.000], ["M9", 280.403, 375.000], ["M9", 319.067, 375.000], ["M9", 325.511, 375.000], ["M9", 331.955, 375.000], ["M9", 370.619, 375.000], ["M9", 377.063, 375.000], ["M9", 422.171, 375.000], ["M9", 428.615, 375.000], ["M9", 473.723, 375.000], ["M9", 480.167, 375.000], ["M9", 518.831, 375.000], ["M9", 525.275, 375.000], ["M9", 531.719, 375.000], ["M9", 570.383, 375.000], ["M9", 576.827, 375.000], ["M9", 22.643, 425.000], ["M9", 29.087, 425.000], ["M9", 74.195, 425.000], ["M9", 80.639, 425.000], ["M9", 119.303, 425.000], ["M9", 125.747, 425.000], ["M9", 170.855, 425.000], ["M9", 177.299, 425.000], ["M9", 222.407, 425.000], ["M9", 228.851, 425.000], ["M9", 273.959, 425.000], ["M9", 280.403, 425.000], ["M9", 319.067, 425.000], ["M9", 325.511, 425.000], ["M9", 331.955, 425.000], ["M9", 370.619, 425.000], ["M9", 377.063, 425.000], ["M9", 422.171, 425.000], ["M9", 428.615, 425.000], ["M9", 473.723, 425.000], ["M9", 480.167, 425.000], ["M9", 518.831, 425.000], ["M9", 525.275, 425.000], ["M9", 531.719, 425.000], ["M9", 570.383, 425.000], ["M9", 576.827, 425.000]]
sources.VSS = [["M9", 45.055, 50.000], ["M9", 51.499, 50.000], ["M9", 96.607, 50.000], ["M9", 103.051, 50.000], ["M9", 148.159, 50.000], ["M9", 154.603, 50.000], ["M9", 193.267, 50.000], ["M9", 199.711, 50.000], ["M9", 206.155, 50.000], ["M9", 244.819, 50.000], ["M9", 251.263, 50.000], ["M9", 296.371, 50.000], ["M9", 302.815, 50.000], ["M9", 347.923, 50.000], ["M9", 354.367, 50.000], ["M9", 393.031, 50.000], ["M9", 399.475, 50.000], ["M9", 405.919, 50.000], ["M9", 444.583, 50.000], ["M9", 451.027, 50.000], ["M9", 496.135, 50.000], ["M9", 502.579, 50.000], ["M9", 547.687, 50.000], ["M9", 554.131, 50.000], ["M9", 599.239, 50.000], ["M9", 605.683, 50.000], ["M9", 644.347, 50.000], ["M9", 650.791, 50.000], ["M9", 695.899, 50.000], ["M9", 702.343, 50.000], ["M9", 747.451, 50.000], ["M9", 753.895, 50.000], ["M9", 799.003, 50.000], ["M9", 805.447, 50.000], ["M9", 844.111, 50.000], ["M9", 850.555, 50.000], ["M9", 856.999, 50.000], ["M9", 895.663, 50.000], ["M9", 902.107, 50.000], ["M9", 45.055, 100.000], ["M9", 51.499, 100.000], ["M9", 96.607, 100.000], ["M9", 103.051, 100.000], ["M9", 148.159, 100.000], ["M9", 154.603, 100.000], ["M9", 193.267, 100.000], ["M9", 199.711, 100.000], ["M9", 206.155, 100.000], ["M9", 244.819, 100.000], ["M9", 251.263, 100.000], ["M9", 296.371, 100.000], ["M9", 302.815, 100.000], ["M9", 347.923, 100.000], ["M9", 354.367, 100.000], ["M9", 393.031, 100.000], ["M9", 399.475, 100.000], ["M9", 405.919, 100.000], ["M9", 444.583, 100.000], ["M9", 451.027, 100.000], ["M9", 496.135, 100.000], ["M9", 502.579, 100.000], ["M9", 547.687, 100.000], ["M9", 554.131, 100.000], ["M9", 599.239, 100.000], ["M9", 605.683, 100.000], ["M9", 644.347, 100.000], ["M9", 650.791, 100.000], ["M9", 695.899, 100.000], ["M9", 702.343, 100.000], ["M9", 747.451, 100.000], ["M9", 753.895, 100.000], ["M9", 799.003, 100.000], ["M9", 805.447, 100.000], ["M9", 844.111, 100.000], ["M9", 850.555, 100.000], ["M9", 856.999, 100.000], ["M9", 895.663, 100.000], ["M9", 902.107, 100.000], ["M9", 45.055, 150.000], ["M9", 51.499, 150.000], ["M9", 96.607, 150.000], ["M9", 103.051, 150.000], ["M9", 148.159, 150.000], ["M9", 154.603, 150.000], ["M9", 193.267, 150.000], ["M9", 199.711, 150.000], ["M9", 206.155, 150.000], ["M9", 244.819, 150.000], ["M9", 251.263, 150.000], ["M9", 296.371, 150.000], ["M9", 302.815, 150.000], ["M9", 347.923, 150.000], ["M9", 354.367, 150.000], ["M9", 393.031, 150.000], ["M9", 399.475, 150.000], ["M9", 405.919, 150.000], ["M9", 444.583, 150.000], ["M9", 451.027, 150.000], ["M9", 496.135, 150.000], ["M9", 502.579, 150.000], ["M9", 547.687, 150.000], ["M9", 554.131, 150.000], ["M9", 599.239, 150.000], ["M9", 605.683, 150.000], ["M9", 644.347, 150.000], ["M9", 650.791, 150.000], ["M9", 695.899, 150.000], ["M9", 702.343, 150.000], ["M9", 747.451, 150.000], ["M9", 753.895, 150.000], ["M9", 799.003, 150.000], ["M9", 805.447, 150.000], ["M9", 844.111, 150.000], ["M9", 850.555, 150.000], ["M9", 856.999, 150.000], ["M9", 895.663, 150.000], ["M9", 902.107, 150.000], ["M9", 45.055, 200.000], ["M9", 51.499, 200.000], ["M9", 96.607, 200.000], ["M9", 103.051, 200.000], ["M9", 148.159, 200.000], ["M9", 154.603, 200.000], ["M9", 193.267, 200.000], ["M9", 199.711, 200.000], ["M9", 206.155, 200.000], ["M9", 244.819, 200.000], ["M9", 251.263, 200.000], ["M9", 296.371, 200.000], ["M9", 302.815, 200.000], ["M9", 347.923, 200.000], ["M9", 354.367, 200.000], ["M9", 393.031, 200.000], ["M9", 399.475, 200.000], ["M9", 405.919, 200.000], ["M9", 444.583, 200.000], ["M9", 451.027, 200.000], ["M9", 496.135, 200.000], ["M9", 502.579, 200.000], ["M9", 547.687, 200.000], ["M9", 554.131, 200.000], ["M9", 599.239, 200.000], ["M9", 605.683, 200.000], ["M9", 644.347, 200.000], ["M9", 650.791, 200.000], ["M9", 695.899, 200.000], ["M9", 702.343, 200.000], ["M9", 747.451, 200.000], ["M9", 753.895, 200.000], ["M9", 799.003, 200.000], ["M9", 805.447, 200.000], ["M9", 844.111, 200.000], ["M9", 850.555, 200.000], ["M9", 856.999, 200.000], ["M9", 895.663, 200.000], ["M9", 902.107, 200.000], ["M9", 45.055, 250.000], ["M9", 51.499, 250.000], ["M9", 96.607, 250.000], ["M9", 103.051, 250.000], ["M9", 148.159, 250.000], ["M9", 154.603, 250.000], ["M9", 193.267, 250.000], ["M9", 199.711, 250.000], ["M9", 206.155, 250.000], ["M9", 244.819, 250.000], ["M9", 251.263, 250.000], ["M9", 296.371, 250.000], ["M9", 302.815, 250.000], ["M9", 347.923, 250.000], ["M9", 354.367, 250.000], ["M9", 393.031, 250.000], ["M9", 399.475, 250.000], ["M9", 405.919, 250.000], ["M9", 444.583, 250.000], ["M9", 451.027, 250.000], ["M9", 496.135, 250.000], ["M9", 502.579, 250.000], ["M9", 547.687, 250.000], ["M9", 554.131, 250.000], ["M9", 599.239, 250.000], ["M9", 605.683, 250.000], ["M9", 644.347, 250.000], ["M9", 650.791, 250.000], ["M9", 695.899, 250.000], ["M9", 702.343, 250.000], ["M9", 747.451, 250.000], ["M9", 753.895, 250.000], ["M9", 799.003, 250.000], ["M9", 805.447, 250.000], ["M9", 844.111, 250.000], ["M9", 850.555, 250.000], ["M9", 856.999, 250.000], ["M9", 895.663, 250.000], ["M9", 902.107, 250.000], ["M9", 45.055, 300.000], ["M9", 51.499, 300.000], ["M9", 96.607, 300.000], ["M9", 103.051, 300.000], ["M9", 148.159, 300.000], ["M9", 154.603, 300.000], ["M9", 193.267, 300.000], ["M9", 199.711, 300.000], ["M9", 206.155, 300.000], ["M9", 244.819, 300.000], ["M9", 251.263, 300.000], ["M9", 296.371, 300.000], ["M9", 302.815, 300.000], ["M9", 347.923, 300.000], ["M9", 354.367, 300.000], ["M9", 393.031, 300.000], ["M9", 399.475, 300.000], ["M9", 405.919, 300.000], ["M9", 444.583, 300.000], ["M9", 451.027, 300.000], ["M9", 496.135, 300.000], ["M9", 502.579, 300.000], ["M9", 547.687, 300.000], ["M9", 554.131, 300.000], ["M9", 599.239, 300.000], ["M9", 605.683, 300.000], ["M9", 45.055, 350.000], ["M9", 51.499, 350.000], ["M9", 96.607, 350.000], ["M9", 103.051, 350.000], ["M9", 148.159, 350.000], ["M9", 154.603, 350.000], ["M9", 193.267, 350.000], ["M9", 199.711, 350.000], ["M9", 206.155, 350.000], ["M9", 244.819, 350.000], ["M9", 251.263, 350.000], ["M9", 296.371, 350.000], ["M9", 302.815, 350.000], ["M9", 347.923, 350.000], ["M9", 354.367, 350.000], ["M9", 393.031, 350.000], ["M9", 399.475, 350.000], ["M9", 405.919, 350.000], ["M9", 444.583, 350.000], ["M9", 451.027, 350.000], ["M9", 496.135, 350.000], ["M9", 502.579, 350.000], ["M9", 547.687, 350.000], ["M9", 554.131, 350.000], ["M9", 599.239, 350.000], ["M9", 605.683, 350.000], ["M9", 45.055, 400.000], ["M9", 51.499, 400.000], ["M9", 96.607, 400.000], ["M9", 103.051, 400.000], ["M9", 148.159, 400.000], ["M9", 154.603, 400.000], ["M9", 193.267, 400.000], ["M9", 199.711, 400.000], ["M9", 206.155, 400.000], ["M9", 244.819, 400.000], ["M9", 251.263, 400.000], ["M9", 296.371, 400.000], ["M9", 302.815, 400.000], ["M9", 347.923, 400.000], ["M9", 354.367, 400.000], ["M9", 393.031, 400.000], ["M9", 399.475, 400.000], ["M9", 405.919, 400.000], ["M9", 444.583, 400.000], ["M9", 451.027, 400.000], ["M9", 496.135, 400.000], ["M9", 502.579, 400.000], ["M9", 547.687, 400.000], ["M9", 554.131, 400.000], ["M9", 599.239, 400.000], ["M9", 605.683, 400.000], ["M9", 45.055, 450.000], ["M9", 51.499, 450.000], ["M9", 96.607, 450.000], ["M9", 103.051, 450.000], ["M9", 148.159, 450.000], ["M9", 154.603, 450.000], ["M9", 193.267, 450.000], ["M9", 199.711, 450.000], ["M9", 206.155, 450.000], ["M9", 244.819, 450.000], ["M9", 251.263, 450.000], ["M9", 296.371, 450.000], ["M9", 302.815, 450.000], ["M9", 347.923, 450.000], ["M9", 354.367, 450.000], ["M9", 393.031, 450.000], ["M9", 399.475, 450.000], ["M9", 405.919, 450.000], ["M9", 444.583, 450.000], ["M9", 451.027, 450.000], ["M9", 496.135, 450.000], ["M9", 502.579, 450.000], ["M9", 547.687, 450.000], ["M9", 554.131, 450.000], ["M9", 599.239, 450.000], ["M9", 605.683, 450.000]]

# ----------------------------------------------------------------------------
# wdu_top.sources.toml
# Bump-pad supply sources of the top, generated
# ----------------------------------------------------------------------------

# Written by scripts/bump_sources.py from the top's grid: 16 um
# pads every 50 um for each rail, one source on every M9 strap
# under a pad. Do not edit; run make bump-sources.

[power]
sources.VDD = [["M9", 22.313, 25.000], ["M9", 28.757, 25.000], ["M9", 73.865, 25.000], ["M9", 80.309, 25.000], ["M9", 118.973, 25.000], ["M9", 125.417, 25.000], ["M9", 131.861, 25.000], ["M9", 170.525, 25.000], ["M9", 176.969, 25.000], ["M9", 222.077, 25.000], ["M9", 228.521, 25.000], ["M9", 273.629, 25.000], ["M9", 280.073, 25.000], ["M9", 318.737, 25.000], ["M9", 325.181, 25.000], ["M9", 331.625, 25.000], ["M9", 370.289, 25.000], ["M9", 376.733, 25.000], ["M9", 421.841, 25.000], ["M9", 428.285, 25.000], ["M9", 473.393, 25.000], ["M9", 479.837, 25.000], ["M9", 518.501, 25.000], ["M9", 524.945, 25.000], ["M9", 531.389, 25.000], ["M9", 570.053, 25.000], ["M9", 576.497, 25.000], ["M9", 621.605, 25.000], ["M9", 628.049, 25.000], ["M9", 673.157, 25.000], ["M9", 679.601, 25.000], ["M9", 718.265, 25.000], ["M9", 724.709, 25.000], ["M9", 731.153, 25.000], ["M9", 769.817, 25.000], ["M9", 776.261, 25.000], ["M9", 821.369, 25.000], ["M9", 827.813, 25.000], ["M9", 872.921, 25.000], ["M9", 879.365, 25.000], ["M9", 918.029, 25.000], ["M9", 924.473, 25.000], ["M9", 930.917, 25.000], ["M9", 22.313, 75.000], ["M9", 28.757, 75.000], ["M9", 73.865, 75.000], ["M9", 80.309, 75.000], ["M9", 118.973, 75.000], ["M9", 125.417, 75.000], ["M9", 131.861, 75.000], ["M9", 170.525, 75.000], ["M9", 176.969, 75.000], ["M9", 222.077, 75.000], ["M9", 228.521, 75.000], ["M9", 273.629, 75.000], ["M9", 280.073, 75.000], ["M9", 318.737, 75.000], ["M9", 325.181, 75.000], ["M9", 331.625, 75.000], ["M9", 370.289, 75.000], ["M9", 376.733, 75.000], ["M9", 421.841, 75.000], ["M9", 428.285, 75.000], ["M9", 473.393, 75.000], ["M9", 479.837, 75.000], ["M9", 518.501, 75.000], ["M9", 524.945, 75.000], ["M9", 531.389, 75.000], ["M9", 570.053, 75.000], ["M9", 576.497, 75.000], ["M9", 621.605, 75.000], ["M9", 628.049, 75.000], ["M9", 673.157, 75.000], ["M9", 679.601, 75.000], ["M9", 718.265, 75.000], ["M9", 724.709, 75.000], ["M9", 731.153, 75.000], ["M9", 769.817, 75.000], ["M9", 776.261, 75.000], ["M9", 821.369, 75.000], ["M9", 827.813, 75.000], ["M9", 872.921, 75.000], ["M9", 879.365, 75.000], ["M9", 918.029, 75.000], ["M9", 924.473, 75.000], ["M9", 930.917, 75.000], ["M9", 22.313, 125.000], ["M9", 28.757, 125.000], ["M9", 73.865, 125.000], ["M9", 80.309, 125.000], ["M9", 118.973, 125.000], ["M9", 125.417, 125.000], ["M9", 131.861, 125.000], ["M9", 170.525, 125.000], ["M9", 176.969, 125.000], ["M9", 222.077, 125.000], ["M9", 228.521, 125.000], ["M9", 273.629, 125.000], ["M9", 280.073, 125.000], ["M9", 318.737, 125.000], ["M9", 325.181, 125.000], ["M9", 331.625, 125.000], ["M9", 370.289, 125.000], ["M9", 376.733, 125.000], ["M9", 421.841, 125.000], ["M9", 428.285, 125.000], ["M9", 473.393, 125.000], ["M9", 479.837, 125.000], ["M9", 518.501, 125.000], ["M9", 524.945, 125.000], ["M9", 531.389, 125.000], ["M9", 570.053, 125.000], ["M9", 576.497, 125.000], ["M9", 621.605, 125.000], ["M9", 628.049, 125.000], ["M9", 673.157, 125.000], ["M9", 679.601, 125.000], ["M9", 718.265, 125.000], ["M9", 724.709, 125.000], ["M9", 731.153, 125.000], ["M9", 769.817, 125.000], ["M9", 776.261, 125.000], ["M9", 821.369, 125.000], ["M9", 827.813, 125.000], ["M9", 872.921, 125.000], ["M9", 879.365, 125.000], ["M9", 918.029, 125.000], ["M9", 924.473, 125.000], ["M9", 930.917, 125.000], ["M9", 22.313, 175.000], ["M9", 28.757, 175.000], ["M9", 73.865, 175.000], ["M9", 80.309, 175.000], ["M9", 118.973, 175.000], ["M9", 125.417, 175.000], ["M9", 131.861, 175.000], ["M9", 170.525, 175.000], ["M9", 176.969, 175.000], ["M9", 222.077, 175.000], ["M9", 228.521, 175.000], ["M9", 273.629, 175.000], ["M9", 280.073, 175.000], ["M9", 318.737, 175.000], ["M9", 325.181, 175.000], ["M9", 331.625, 175.000], ["M9", 370.289, 175.000], ["M9", 376.733, 175.000], ["M9", 421.841, 175.000], ["M9", 428.285, 175.000], ["M9", 473.393, 175.000], ["M9", 479.837, 175.000], ["M9", 518.501, 175.000], ["M9", 524.945, 175.000], ["M9", 531.389, 175.000], ["M9", 570.053, 175.000], ["M9", 576.497, 175.000], ["M9", 621.605, 175.000], ["M9", 628.049, 175.000], ["M9", 673.157, 175.000], ["M9", 679.601, 175.000], ["M9", 718.265, 175.000], ["M9", 724.709, 175.000], ["M9", 731.153, 175.000], ["M9", 769.817, 175.000], ["M9", 776.261, 175.000], ["M9", 821.369, 175.000], ["M9", 827.813, 175.000], ["M9", 872.921, 175.000], ["M9", 879.365, 175.000], ["M9", 918.029, 175.000], ["M9", 924.473, 175.000], ["M9", 930.917, 175.000], ["M9", 22.313, 225.000], ["M9", 28.757, 225.000], ["M9", 73.865, 225.000], ["M9", 80.309, 225.000], ["M9", 118.973, 225.000], ["M9", 125.417, 225.000], ["M9", 131.861, 225.000], ["M9", 170.525, 225.000], ["M9", 176.969, 225.000], ["M9", 222.077, 225.000], ["M9", 228.521, 225.000], ["M9", 273.629, 225.000], ["M9", 280.073, 225.000], ["M9", 318.737, 225.000], ["M9", 325.181, 225.000], ["M9", 331.625, 225.000], ["M9", 370.289, 225.000], ["M9", 376.733, 225.000], ["M9", 421.841, 225.000], ["M9", 428.285, 225.000], ["M9", 473.393, 225.000], ["M9", 479.837, 225.000], ["M9", 518.501, 225.000], ["M9", 524.945, 225.000], ["M9", 531.389, 225.000], ["M9", 570.053, 225.000], ["M9", 576.497, 225.000], ["M9", 621.605, 225.000], ["M9", 628.049, 225.000], ["M9", 673.157, 225.000], ["M9", 679.601, 225.000], ["M9", 718.265, 225.000], ["M9", 724.709, 225.000], ["M9", 731.153, 225.000], ["M9", 769.817, 225.000], ["M9", 776.261, 225.000], ["M9", 821.369, 225.000], ["M9", 827.813, 225.000], ["M9", 872.921, 225.000], ["M9", 879.365, 225.000], ["M9", 918.029, 225.000], ["M9", 924.473, 225.000], ["M9", 930.917, 225.000], ["M9", 22.313, 275.000], ["M9", 28.757, 275.000], ["M9", 73.865, 275.000], ["M9", 80.309, 275.000], ["M9", 118.973, 275.000], ["M9", 125.417, 275.000], ["M9", 131.861, 275.000], ["M9", 170.525, 275.000], ["M9", 176.969, 275.000], ["M9", 222.077, 275.000], ["M9", 228.521, 275.000], ["M9", 273.629, 275.000], ["M9", 280.073, 275.000], ["M9", 318.737, 275.000], ["M9", 325.181, 275.000], ["M9", 331.625, 275.000], ["M9", 370.289, 275.000], ["M9", 376.733, 275.000], ["M9", 421.841, 275.000], ["M9", 428.285, 275.000], ["M9", 473.393, 275.000], ["M9", 479.837, 275.000], ["M9", 518.501, 275.000], ["M9", 524.945, 275.000], ["M9", 531.389, 275.000], ["M9", 570.053, 275.000], ["M9", 576.497, 275.000], ["M9", 22.313, 325.000], ["M9", 28.757, 325.000], ["M9", 73.865, 325.000], ["M9", 80.309, 325.000], ["M9", 118.973, 325.000], ["M9", 125.417, 325.000], ["M9", 131.861, 325.000], ["M9", 170.525, 325.000], ["M9", 176.969, 325.000], ["M9", 222.077, 325.000], ["M9", 228.521, 325.000], ["M9", 273.629, 325.000], ["M9", 280.073, 325.000], ["M9", 318.737, 325.000], ["M9", 325.181, 325.000], ["M9", 331.625, 325.000], ["M9", 370.289, 325.000], ["M9", 376.733, 325.000], ["M9", 421.841, 325.000], ["M9", 428.285, 325.000], ["M9", 473.393, 325.000], ["M9", 479.837, 325.000], ["M9", 518.501, 325.000], ["M9", 524.945, 325.000], ["M9", 531.389, 325.000], ["M9", 570.053, 325.000], ["M9", 576.497, 325.000], ["M9", 22.313, 375.000], ["M9", 28.757, 375.000], ["M9", 73.865, 375.000], ["M9", 80.309, 375.000], ["M9", 118.973, 375.000], ["M9", 125.417, 375.000], ["M9", 131.861, 375.000], ["M9", 170.525, 375.000], ["M9", 176.969, 375.000], ["M9", 222.077, 375.000], ["M9", 228.521, 375.000], ["M9", 273.629, 375.000], ["M9", 280.073, 375.000], ["M9", 318.737, 375.000], ["M9", 325.181, 375.000], ["M9", 331.625, 375.000], ["M9", 370.289, 375.000], ["M9", 376.733, 375.000], ["M9", 421.841, 375.000], ["M9", 428.285, 375.000], ["M9", 473.393, 375.000], ["M9", 479.837, 375.000], ["M9", 518.501, 375.000], ["M9", 524.945, 375.000], ["M9", 531.389, 375.000], ["M9", 570.053, 375.000], ["M9", 576.497, 375.000], ["M9", 22.313, 425.000], ["M9", 28.757, 425.000], ["M9", 73.865, 425.000], ["M9", 80.309, 425.000], ["M9", 118.973, 425.000], ["M9", 125.417, 425.000], ["M9", 131.861, 425.000], ["M9", 170.525, 425.000], ["M9", 176.969, 425.000], ["M9", 222.077, 425.000], ["M9", 228.521, 425.000], ["M9", 273.629, 425.000], ["M9", 280.073, 425.000], ["M9", 318.737, 425.000], ["M9", 325.181, 425.000], ["M9", 331.625, 425.000], ["M9", 370.289, 425.000], ["M9", 376.733, 425.000], ["M9", 421.841, 425.000], ["M9", 428.285, 425.000], ["M9", 473.393, 425.000], ["M9", 479.837, 425.000], ["M9", 518.501, 425.000], ["M9", 524.945, 425.000], ["M9", 531.389, 425.000], ["M9", 570.053, 425.000], ["M9", 576.497, 425.000]]
sources.VSS = [["M9", 44.865, 50.000], ["M9", 51.309, 50.000], ["M9", 96.417, 50.000], ["M9", 102.861, 50.000], ["M9", 147.969, 50.000], ["M9", 154.413, 50.000], ["M9", 193.077, 50.000], ["M9", 199.521, 50.000], ["M9", 205.965, 50.000], ["M9", 244.629, 50.000], ["M9", 251.073, 50.000], ["M9", 296.181, 50.000], ["M9", 302.625, 50.000], ["M9", 347.733, 50.000], ["M9", 354.177, 50.000], ["M9", 392.841, 50.000], ["M9", 399.285, 50.000], ["M9", 405.729, 50.000], ["M9", 444.393, 50.000], ["M9", 450.837, 50.000], ["M9", 495.945, 50.000], ["M9", 502.389, 50.000], ["M9", 547.497, 50.000], ["M9", 553.941, 50.000], ["M9", 599.049, 50.000], ["M9", 605.493, 50.000], ["M9", 644.157, 50.000], ["M9", 650.601, 50.000], ["M9", 657.045, 50.000], ["M9", 695.709, 50.000], ["M9", 702.153, 50.000], ["M9", 747.261, 50.000], ["M9", 753.705, 50.000], ["M9", 798.813, 50.000], ["M9", 805.257, 50.000], ["M9", 843.921, 50.000], ["M9", 850.365, 50.000], ["M9", 856.809, 50.000], ["M9", 895.473, 50.000], ["M9", 901.917, 50.000], ["M9", 44.865, 100.000], ["M9", 51.309, 100.000], ["M9", 96.417, 100.000], ["M9", 102.861, 100.000], ["M9", 147.969, 100.000], ["M9", 154.413, 100.000], ["M9", 193.077, 100.000], ["M9", 199.521, 100.000], ["M9", 205.965, 100.000], ["M9", 244.629, 100.000], ["M9", 251.073, 100.000], ["M9", 296.181, 100.000], ["M9", 302.625, 100.000], ["M9", 347.733, 100.000], ["M9", 354.177, 100.000], ["M9", 392.841, 100.000], ["M9", 399.285, 100.000], ["M9", 405.729, 100.000], ["M9", 444.393, 100.000], ["M9", 450.837, 100.000], ["M9", 495.945, 100.000], ["M9", 502.389, 100.000], ["M9", 547.497, 100.000], ["M9", 553.941, 100.000], ["M9", 599.049, 100.000], ["M9", 605.493, 100.000], ["M9", 644.157, 100.000], ["M9", 650.601, 100.000], ["M9", 657.045, 100.000], ["M9", 695.709, 100.000], ["M9", 702.153, 100.000], ["M9", 747.261, 100.000], ["M9", 753.705, 100.000], ["M9", 798.813, 100.000], ["M9", 805.257, 100.000], ["M9", 843.921, 100.000], ["M9", 850.365, 100.000], ["M9", 856.809, 100.000], ["M9", 895.473, 100.000], ["M9", 901.917, 100.000], ["M9", 44.865, 150.000], ["M9", 51.309, 150.000], ["M9", 96.417, 150.000], ["M9", 102.861, 150.000], ["M9", 147.969, 150.000], ["M9", 154.413, 150.000], ["M9", 193.077, 150.000], ["M9", 199.521, 150.000], ["M9", 205.965, 150.000], ["M9", 244.629, 150.000], ["M9", 251.073, 150.000], ["M9", 296.181, 150.000], ["M9", 302.625, 150.000], ["M9", 347.733, 150.000], ["M9", 354.177, 150.000], ["M9", 392.841, 150.000], ["M9", 399.285, 150.000], ["M9", 405.729, 150.000], ["M9", 444.393, 150.000], ["M9", 450.837, 150.000], ["M9", 495.945, 150.000], ["M9", 502.389, 150.000], ["M9", 547.497, 150.000], ["M9", 553.941, 150.000], ["M9", 599.049, 150.000], ["M9", 605.493, 150.000], ["M9", 644.157, 150.000], ["M9", 650.601, 150.000], ["M9", 657.045, 150.000], ["M9", 695.709, 150.000], ["M9", 702.153, 150.000], ["M9", 747.261, 150.000], ["M9", 753.705, 150.000], ["M9", 798.813, 150.000], ["M9", 805.257, 150.000], ["M9", 843.921, 150.000], ["M9", 850.365, 150.000], ["M9", 856.809, 150.000], ["M9", 895.473, 150.000], ["M9", 901.917, 150.000], ["M9", 44.865, 200.000], ["M9", 51.309, 200.000], ["M9", 96.417, 200.000], ["M9", 102.861, 200.000], ["M9", 147.969, 200.000], ["M9", 154.413, 200.000], ["M9", 193.077, 200.000], ["M9", 199.521, 200.000], ["M9", 205.965, 200.000], ["M9", 244.629, 200.000], ["M9", 251.073, 200.000], ["M9", 296.181, 200.000], ["M9", 302.625, 200.000], ["M9", 347.733, 200.000], ["M9", 354.177, 200.000], ["M9", 392.841, 200.000], ["M9", 399.285, 200.000], ["M9", 405.729, 200.000], ["M9", 444.393, 200.000], ["M9", 450.837, 200.000], ["M9", 495.945, 200.000], ["M9", 502.389, 200.000], ["M9", 547.497, 200.000], ["M9", 553.941, 200.000], ["M9", 599.049, 200.000], ["M9", 605.493, 200.000], ["M9", 644.157, 200.000], ["M9", 650.601, 200.000], ["M9", 657.045, 200.000], ["M9", 695.709, 200.000], ["M9", 702.153, 200.000], ["M9", 747.261, 200.000], ["M9", 753.705, 200.000], ["M9", 798.813, 200.000], ["M9", 805.257, 200.000], ["M9", 843.921, 200.000], ["M9", 850.365, 200.000], ["M9", 856.809, 200.000], ["M9", 895.473, 200.000], ["M9", 901.917, 200.000], ["M9", 44.865, 250.000], ["M9", 51.309, 250.000], ["M9", 96.417, 250.000], ["M9", 102.861, 250.000], ["M9", 147.969, 250.000], ["M9", 154.413, 250.000], ["M9", 193.077, 250.000], ["M9", 199.521, 250.000], ["M9", 205.965, 250.000], ["M9", 244.629, 250.000], ["M9", 251.073, 250.000], ["M9", 296.181, 250.000], ["M9", 302.625, 250.000], ["M9", 347.733, 250.000], ["M9", 354.177, 250.000], ["M9", 392.841, 250.000], ["M9", 399.285, 250.000], ["M9", 405.729, 250.000], ["M9", 444.393, 250.000], ["M9", 450.837, 250.000], ["M9", 495.945, 250.000], ["M9", 502.389, 250.000], ["M9", 547.497, 250.000], ["M9", 553.941, 250.000], ["M9", 599.049, 250.000], ["M9", 605.493, 250.000], ["M9", 644.157, 250.000], ["M9", 650.601, 250.000], ["M9", 657.045, 250.000], ["M9", 695.709, 250.000], ["M9", 702.153, 250.000], ["M9", 747.261, 250.000], ["M9", 753.705, 250.000], ["M9", 798.813, 250.000], ["M9", 805.257, 250.000], ["M9", 843.921, 250.000], ["M9", 850.365, 250.000], ["M9", 856.809, 250.000], ["M9", 895.473, 250.000], ["M9", 901.917, 250.000], ["M9", 44.865, 300.000], ["M9", 51.309, 300.000], ["M9", 96.417, 300.000], ["M9", 102.861, 300.000], ["M9", 147.969, 300.000], ["M9", 154.413, 300.000], ["M9", 193.077, 300.000], ["M9", 199.521, 300.000], ["M9", 205.965, 300.000], ["M9", 244.629, 300.000], ["M9", 251.073, 300.000], ["M9", 296.181, 300.000], ["M9", 302.625, 300.000], ["M9", 347.733, 300.000], ["M9", 354.177, 300.000], ["M9", 392.841, 300.000], ["M9", 399.285, 300.000], ["M9", 405.729, 300.000], ["M9", 444.393, 300.000], ["M9", 450.837, 300.000], ["M9", 495.945, 300.000], ["M9", 502.389, 300.000], ["M9", 547.497, 300.000], ["M9", 553.941, 300.000], ["M9", 599.049, 300.000], ["M9", 605.493, 300.000], ["M9", 44.865, 350.000], ["M9", 51.309, 350.000], ["M9", 96.417, 350.000], ["M9", 102.861, 350.000], ["M9", 147.969, 350.000], ["M9", 154.413, 350.000], ["M9", 193.077, 350.000], ["M9", 199.521, 350.000], ["M9", 205.965, 350.000], ["M9", 244.629, 350.000], ["M9", 251.073, 350.000], ["M9", 296.181, 350.000], ["M9", 302.625, 350.000], ["M9", 347.733, 350.000], ["M9", 354.177, 350.000], ["M9", 392.841, 350.000], ["M9", 399.285, 350.000], ["M9", 405.729, 350.000], ["M9", 444.393, 350.000], ["M9", 450.837, 350.000], ["M9", 495.945, 350.000], ["M9", 502.389, 350.000], ["M9", 547.497, 350.000], ["M9", 553.941, 350.000], ["M9", 599.049, 350.000], ["M9", 605.493, 350.000], ["M9", 44.865, 400.000], ["M9", 51.309, 400.000], ["M9", 96.417, 400.000], ["M9", 102.861, 400.000], ["M9", 147.969, 400.000], ["M9", 154.413, 400.000], ["M9", 193.077, 400.000], ["M9", 199.521, 400.000], ["M9", 205.965, 400.000], ["M9", 244.629, 400.000], ["M9", 251.073, 400.000], ["M9", 296.181, 400.000], ["M9", 302.625, 400.000], ["M9", 347.733, 400.000], ["M9", 354.177, 400.000], ["M9", 392.841, 400.000], ["M9", 399.285, 400.000], ["M9", 405.729, 400.000], ["M9", 444.393, 400.000], ["M9", 450.837, 400.000], ["M9", 495.945, 400.000], ["M9", 502.389, 400.000], ["M9", 547.497, 400.000], ["M9", 553.941, 400.000], ["M9", 599.049, 400.000], ["M9", 605.493, 400.000], ["M9", 44.865, 450.000], ["M9", 51.309, 450.000], ["M9", 96.417, 450.000], ["M9", 102.861, 450.000], ["M9", 147.969, 450.000], ["M9", 154.413, 450.000], ["M9", 193.077, 450.000], ["M9", 199.521, 450.000], ["M9", 205.965, 450.000], ["M9", 244.629, 450.000], ["M9", 251.073, 450.000], ["M9", 296.181, 450.000], ["M9", 302.625, 450.000], ["M9", 347.733, 450.000], ["M9", 354.177, 450.000], ["M9", 392.841, 450.000], ["M9", 399.285, 450.000], ["M9", 405.729, 450.000], ["M9", 444.393, 450.000], ["M9", 450.837, 450.000], ["M9", 495.945, 450.000], ["M9", 502.389, 450.000], ["M9", 547.497, 450.000], ["M9", 553.941, 450.000], ["M9", 599.049, 450.000], ["M9", 605.493, 450.000]]

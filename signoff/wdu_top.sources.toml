# ----------------------------------------------------------------------------
# wdu_top.sources.toml
# Bump-pad supply sources of the top, generated
# ----------------------------------------------------------------------------

# Written by scripts/bump_sources.py from the top's grid: 16 um
# pads every 50 um for each rail, one source on every M9 strap
# under a pad. Do not edit; run make bump-sources.

[power]
sources.VDD = [["M9", 27.480, 25.000], ["M9", 70.680, 25.000], ["M9", 81.480, 25.000], ["M9", 124.680, 25.000], ["M9", 167.880, 25.000], ["M9", 178.680, 25.000], ["M9", 221.880, 25.000], ["M9", 275.880, 25.000], ["M9", 319.080, 25.000], ["M9", 329.880, 25.000], ["M9", 373.080, 25.000], ["M9", 427.080, 25.000], ["M9", 470.280, 25.000], ["M9", 481.080, 25.000], ["M9", 524.280, 25.000], ["M9", 578.280, 25.000], ["M9", 621.480, 25.000], ["M9", 675.480, 25.000], ["M9", 718.680, 25.000], ["M9", 729.480, 25.000], ["M9", 772.680, 25.000], ["M9", 826.680, 25.000], ["M9", 869.880, 25.000], ["M9", 880.680, 25.000], ["M9", 923.880, 25.000], ["M9", 27.480, 75.000], ["M9", 70.680, 75.000], ["M9", 81.480, 75.000], ["M9", 124.680, 75.000], ["M9", 167.880, 75.000], ["M9", 178.680, 75.000], ["M9", 221.880, 75.000], ["M9", 275.880, 75.000], ["M9", 319.080, 75.000], ["M9", 329.880, 75.000], ["M9", 373.080, 75.000], ["M9", 427.080, 75.000], ["M9", 470.280, 75.000], ["M9", 481.080, 75.000], ["M9", 524.280, 75.000], ["M9", 578.280, 75.000], ["M9", 621.480, 75.000], ["M9", 675.480, 75.000], ["M9", 718.680, 75.000], ["M9", 729.480, 75.000], ["M9", 772.680, 75.000], ["M9", 826.680, 75.000], ["M9", 869.880, 75.000], ["M9", 880.680, 75.000], ["M9", 923.880, 75.000], ["M9", 27.480, 125.000], ["M9", 70.680, 125.000], ["M9", 81.480, 125.000], ["M9", 124.680, 125.000], ["M9", 167.880, 125.000], ["M9", 178.680, 125.000], ["M9", 221.880, 125.000], ["M9", 275.880, 125.000], ["M9", 319.080, 125.000], ["M9", 329.880, 125.000], ["M9", 373.080, 125.000], ["M9", 427.080, 125.000], ["M9", 470.280, 125.000], ["M9", 481.080, 125.000], ["M9", 524.280, 125.000], ["M9", 578.280, 125.000], ["M9", 621.480, 125.000], ["M9", 675.480, 125.000], ["M9", 718.680, 125.000], ["M9", 729.480, 125.000], ["M9", 772.680, 125.000], ["M9", 826.680, 125.000], ["M9", 869.880, 125.000], ["M9", 880.680, 125.000], ["M9", 923.880, 125.000], ["M9", 27.480, 175.000], ["M9", 70.680, 175.000], ["M9", 81.480, 175.000], ["M9", 124.680, 175.000], ["M9", 167.880, 175.000], ["M9", 178.680, 175.000], ["M9", 221.880, 175.000], ["M9", 275.880, 175.000], ["M9", 319.080, 175.000], ["M9", 329.880, 175.000], ["M9", 373.080, 175.000], ["M9", 427.080, 175.000], ["M9", 470.280, 175.000], ["M9", 481.080, 175.000], ["M9", 524.280, 175.000], ["M9", 578.280, 175.000], ["M9", 621.480, 175.000], ["M9", 675.480, 175.000], ["M9", 718.680, 175.000], ["M9", 729.480, 175.000], ["M9", 772.680, 175.000], ["M9", 826.680, 175.000], ["M9", 869.880, 175.000], ["M9", 880.680, 175.000], ["M9", 923.880, 175.000], ["M9", 27.480, 225.000], ["M9", 70.680, 225.000], ["M9", 81.480, 225.000], ["M9", 124.680, 225.000], ["M9", 167.880, 225.000], ["M9", 178.680, 225.000], ["M9", 221.880, 225.000], ["M9", 275.880, 225.000], ["M9", 319.080, 225.000], ["M9", 329.880, 225.000], ["M9", 373.080, 225.000], ["M9", 427.080, 225.000], ["M9", 470.280, 225.000], ["M9", 481.080, 225.000], ["M9", 524.280, 225.000], ["M9", 578.280, 225.000], ["M9", 621.480, 225.000], ["M9", 675.480, 225.000], ["M9", 718.680, 225.000], ["M9", 729.480, 225.000], ["M9", 772.680, 225.000], ["M9", 826.680, 225.000], ["M9", 869.880, 225.000], ["M9", 880.680, 225.000], ["M9", 923.880, 225.000], ["M9", 27.480, 275.000], ["M9", 70.680, 275.000], ["M9", 81.480, 275.000], ["M9", 124.680, 275.000], ["M9", 167.880, 275.000], ["M9", 178.680, 275.000], ["M9", 221.880, 275.000], ["M9", 275.880, 275.000], ["M9", 319.080, 275.000], ["M9", 329.880, 275.000], ["M9", 373.080, 275.000], ["M9", 427.080, 275.000], ["M9", 470.280, 275.000], ["M9", 481.080, 275.000], ["M9", 524.280, 275.000], ["M9", 578.280, 275.000], ["M9", 27.480, 325.000], ["M9", 70.680, 325.000], ["M9", 81.480, 325.000], ["M9", 124.680, 325.000], ["M9", 167.880, 325.000], ["M9", 178.680, 325.000], ["M9", 221.880, 325.000], ["M9", 275.880, 325.000], ["M9", 319.080, 325.000], ["M9", 329.880, 325.000], ["M9", 373.080, 325.000], ["M9", 427.080, 325.000], ["M9", 470.280, 325.000], ["M9", 481.080, 325.000], ["M9", 524.280, 325.000], ["M9", 578.280, 325.000], ["M9", 27.480, 375.000], ["M9", 70.680, 375.000], ["M9", 81.480, 375.000], ["M9", 124.680, 375.000], ["M9", 167.880, 375.000], ["M9", 178.680, 375.000], ["M9", 221.880, 375.000], ["M9", 275.880, 375.000], ["M9", 319.080, 375.000], ["M9", 329.880, 375.000], ["M9", 373.080, 375.000], ["M9", 427.080, 375.000], ["M9", 470.280, 375.000], ["M9", 481.080, 375.000], ["M9", 524.280, 375.000], ["M9", 578.280, 375.000], ["M9", 27.480, 425.000], ["M9", 70.680, 425.000], ["M9", 81.480, 425.000], ["M9", 124.680, 425.000], ["M9", 167.880, 425.000], ["M9", 178.680, 425.000], ["M9", 221.880, 425.000], ["M9", 275.880, 425.000], ["M9", 319.080, 425.000], ["M9", 329.880, 425.000], ["M9", 373.080, 425.000], ["M9", 427.080, 425.000], ["M9", 470.280, 425.000], ["M9", 481.080, 425.000], ["M9", 524.280, 425.000], ["M9", 578.280, 425.000]]
sources.VSS = [["M9", 46.280, 50.000], ["M9", 57.080, 50.000], ["M9", 100.280, 50.000], ["M9", 143.480, 50.000], ["M9", 154.280, 50.000], ["M9", 197.480, 50.000], ["M9", 251.480, 50.000], ["M9", 294.680, 50.000], ["M9", 305.480, 50.000], ["M9", 348.680, 50.000], ["M9", 402.680, 50.000], ["M9", 445.880, 50.000], ["M9", 456.680, 50.000], ["M9", 499.880, 50.000], ["M9", 543.080, 50.000], ["M9", 553.880, 50.000], ["M9", 597.080, 50.000], ["M9", 651.080, 50.000], ["M9", 694.280, 50.000], ["M9", 705.080, 50.000], ["M9", 748.280, 50.000], ["M9", 802.280, 50.000], ["M9", 845.480, 50.000], ["M9", 856.280, 50.000], ["M9", 899.480, 50.000], ["M9", 46.280, 100.000], ["M9", 57.080, 100.000], ["M9", 100.280, 100.000], ["M9", 143.480, 100.000], ["M9", 154.280, 100.000], ["M9", 197.480, 100.000], ["M9", 251.480, 100.000], ["M9", 294.680, 100.000], ["M9", 305.480, 100.000], ["M9", 348.680, 100.000], ["M9", 402.680, 100.000], ["M9", 445.880, 100.000], ["M9", 456.680, 100.000], ["M9", 499.880, 100.000], ["M9", 543.080, 100.000], ["M9", 553.880, 100.000], ["M9", 597.080, 100.000], ["M9", 651.080, 100.000], ["M9", 694.280, 100.000], ["M9", 705.080, 100.000], ["M9", 748.280, 100.000], ["M9", 802.280, 100.000], ["M9", 845.480, 100.000], ["M9", 856.280, 100.000], ["M9", 899.480, 100.000], ["M9", 46.280, 150.000], ["M9", 57.080, 150.000], ["M9", 100.280, 150.000], ["M9", 143.480, 150.000], ["M9", 154.280, 150.000], ["M9", 197.480, 150.000], ["M9", 251.480, 150.000], ["M9", 294.680, 150.000], ["M9", 305.480, 150.000], ["M9", 348.680, 150.000], ["M9", 402.680, 150.000], ["M9", 445.880, 150.000], ["M9", 456.680, 150.000], ["M9", 499.880, 150.000], ["M9", 543.080, 150.000], ["M9", 553.880, 150.000], ["M9", 597.080, 150.000], ["M9", 651.080, 150.000], ["M9", 694.280, 150.000], ["M9", 705.080, 150.000], ["M9", 748.280, 150.000], ["M9", 802.280, 150.000], ["M9", 845.480, 150.000], ["M9", 856.280, 150.000], ["M9", 899.480, 150.000], ["M9", 46.280, 200.000], ["M9", 57.080, 200.000], ["M9", 100.280, 200.000], ["M9", 143.480, 200.000], ["M9", 154.280, 200.000], ["M9", 197.480, 200.000], ["M9", 251.480, 200.000], ["M9", 294.680, 200.000], ["M9", 305.480, 200.000], ["M9", 348.680, 200.000], ["M9", 402.680, 200.000], ["M9", 445.880, 200.000], ["M9", 456.680, 200.000], ["M9", 499.880, 200.000], ["M9", 543.080, 200.000], ["M9", 553.880, 200.000], ["M9", 597.080, 200.000], ["M9", 651.080, 200.000], ["M9", 694.280, 200.000], ["M9", 705.080, 200.000], ["M9", 748.280, 200.000], ["M9", 802.280, 200.000], ["M9", 845.480, 200.000], ["M9", 856.280, 200.000], ["M9", 899.480, 200.000], ["M9", 46.280, 250.000], ["M9", 57.080, 250.000], ["M9", 100.280, 250.000], ["M9", 143.480, 250.000], ["M9", 154.280, 250.000], ["M9", 197.480, 250.000], ["M9", 251.480, 250.000], ["M9", 294.680, 250.000], ["M9", 305.480, 250.000], ["M9", 348.680, 250.000], ["M9", 402.680, 250.000], ["M9", 445.880, 250.000], ["M9", 456.680, 250.000], ["M9", 499.880, 250.000], ["M9", 543.080, 250.000], ["M9", 553.880, 250.000], ["M9", 597.080, 250.000], ["M9", 651.080, 250.000], ["M9", 694.280, 250.000], ["M9", 705.080, 250.000], ["M9", 748.280, 250.000], ["M9", 802.280, 250.000], ["M9", 845.480, 250.000], ["M9", 856.280, 250.000], ["M9", 899.480, 250.000], ["M9", 46.280, 300.000], ["M9", 57.080, 300.000], ["M9", 100.280, 300.000], ["M9", 143.480, 300.000], ["M9", 154.280, 300.000], ["M9", 197.480, 300.000], ["M9", 251.480, 300.000], ["M9", 294.680, 300.000], ["M9", 305.480, 300.000], ["M9", 348.680, 300.000], ["M9", 402.680, 300.000], ["M9", 445.880, 300.000], ["M9", 456.680, 300.000], ["M9", 499.880, 300.000], ["M9", 543.080, 300.000], ["M9", 553.880, 300.000], ["M9", 597.080, 300.000], ["M9", 46.280, 350.000], ["M9", 57.080, 350.000], ["M9", 100.280, 350.000], ["M9", 143.480, 350.000], ["M9", 154.280, 350.000], ["M9", 197.480, 350.000], ["M9", 251.480, 350.000], ["M9", 294.680, 350.000], ["M9", 305.480, 350.000], ["M9", 348.680, 350.000], ["M9", 402.680, 350.000], ["M9", 445.880, 350.000], ["M9", 456.680, 350.000], ["M9", 499.880, 350.000], ["M9", 543.080, 350.000], ["M9", 553.880, 350.000], ["M9", 597.080, 350.000], ["M9", 46.280, 400.000], ["M9", 57.080, 400.000], ["M9", 100.280, 400.000], ["M9", 143.480, 400.000], ["M9", 154.280, 400.000], ["M9", 197.480, 400.000], ["M9", 251.480, 400.000], ["M9", 294.680, 400.000], ["M9", 305.480, 400.000], ["M9", 348.680, 400.000], ["M9", 402.680, 400.000], ["M9", 445.880, 400.000], ["M9", 456.680, 400.000], ["M9", 499.880, 400.000], ["M9", 543.080, 400.000], ["M9", 553.880, 400.000], ["M9", 597.080, 400.000], ["M9", 46.280, 450.000], ["M9", 57.080, 450.000], ["M9", 100.280, 450.000], ["M9", 143.480, 450.000], ["M9", 154.280, 450.000], ["M9", 197.480, 450.000], ["M9", 251.480, 450.000], ["M9", 294.680, 450.000], ["M9", 305.480, 450.000], ["M9", 348.680, 450.000], ["M9", 402.680, 450.000], ["M9", 445.880, 450.000], ["M9", 456.680, 450.000], ["M9", 499.880, 450.000], ["M9", 543.080, 450.000], ["M9", 553.880, 450.000], ["M9", 597.080, 450.000]]

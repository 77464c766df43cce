# ----------------------------------------------------------------------------
# ananke_rbs_3_0.bumps.toml  Bump sites of the 3.0 outline
# ----------------------------------------------------------------------------

# ---- Power feed ---------------------------------------------------------------
# The derivative chip's bumps keep the 40 um grid and the columns of the 1.x
# outline. Two rows of each rail fit the shorter die, placed about its middle
# on crossings of their rail's M8 and M9 straps: 10 bumps a rail.
[power]
sources.VDD = [["M9", 8.66, 23.66], ["M9", 8.66, 63.66],
               ["M9", 48.66, 23.66], ["M9", 48.66, 63.66],
               ["M9", 88.66, 23.66], ["M9", 88.66, 63.66],
               ["M9", 128.66, 23.66], ["M9", 128.66, 63.66],
               ["M9", 168.66, 23.66], ["M9", 168.66, 63.66]]
sources.VSS = [["M9", 26.16, 21.16], ["M9", 26.16, 61.16],
               ["M9", 66.16, 21.16], ["M9", 66.16, 61.16],
               ["M9", 106.16, 21.16], ["M9", 106.16, 61.16],
               ["M9", 146.16, 21.16], ["M9", 146.16, 61.16],
               ["M9", 186.16, 21.16], ["M9", 186.16, 61.16]]

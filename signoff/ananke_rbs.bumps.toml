# ----------------------------------------------------------------------------
# ananke_rbs.bumps.toml  Bump sites of the 1.x and 2.0 outline
# ----------------------------------------------------------------------------

# ---- Power feed ---------------------------------------------------------------
# The supply enters at the bump sites. Each rail takes 15 bumps on a 40 um grid,
# the two rails alternating along each row, and each bump is one feed point on
# a crossing of its rail's M8 and M9 straps.
[power]
sources.VDD = [["M9", 8.66, 8.66], ["M9", 8.66, 48.66], ["M9", 8.66, 88.66],
               ["M9", 48.66, 8.66], ["M9", 48.66, 48.66], ["M9", 48.66, 88.66],
               ["M9", 88.66, 8.66], ["M9", 88.66, 48.66], ["M9", 88.66, 88.66],
               ["M9", 128.66, 8.66], ["M9", 128.66, 48.66], ["M9", 128.66, 88.66],
               ["M9", 168.66, 8.66], ["M9", 168.66, 48.66], ["M9", 168.66, 88.66]]
sources.VSS = [["M9", 26.16, 6.16], ["M9", 26.16, 46.16], ["M9", 26.16, 86.16],
               ["M9", 66.16, 6.16], ["M9", 66.16, 46.16], ["M9", 66.16, 86.16],
               ["M9", 106.16, 6.16], ["M9", 106.16, 46.16], ["M9", 106.16, 86.16],
               ["M9", 146.16, 6.16], ["M9", 146.16, 46.16], ["M9", 146.16, 86.16],
               ["M9", 186.16, 6.16], ["M9", 186.16, 46.16], ["M9", 186.16, 86.16]]

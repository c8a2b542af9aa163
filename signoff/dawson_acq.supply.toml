# ==============================================================================
# dawson_acq.supply.toml  Supply sources of the 115.992 x 230.580 um die
# ==============================================================================
# Included by the configurations on release 1.0's outline: dawson_acq.toml,
# dawson_acq_eco.toml and dawson_acq_g11.toml.

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Flip-chip bumps are the only supply sources. Each rail has one bump on a
# 50 um pitch, a 16 um pad on the M9 straps, and the two rails interleave by
# half a pitch:
#   VDD bump centre   (25 + 50 i, 25 + 50 j) um
#   VSS bump centre   (50 + 50 i, 50 + 50 j) um
# for every i, j >= 0 whose pad lies wholly on the die (centre at least 8 um
# from each edge). A pad feeds each vertical M9 strap of its net whose centre
# line lies within the pad, at three points: y - 6, y and y + 6 um.
# M9 straps are 1.6 um wide, each rail on a 5.4 um pitch, VSS first with
# its centre 4.0 um inside the core, which starts 1.08 um inside the die:
#   VSS strap centre  5.08 + 5.4 k um
#   VDD strap centre  7.78 + 5.4 k um
# so each pad lands on three straps of its rail. The points below are
# written by flow/scripts/bump_sources.py, which also checks them against
# this rule (make check): 72 for VDD from eight bumps and 72 for VSS from eight
# bumps, for this 115.992 x 230.580 um die.
[power]
workload = "test=workload"

[power.sources]
VDD = [
    ["M9",   18.58,   19.0], ["M9",   18.58,   25.0], ["M9",   18.58,   31.0],
    ["M9",   18.58,   69.0], ["M9",   18.58,   75.0], ["M9",   18.58,   81.0],
    ["M9",   18.58,  119.0], ["M9",   18.58,  125.0], ["M9",   18.58,  131.0],
    ["M9",   18.58,  169.0], ["M9",   18.58,  175.0], ["M9",   18.58,  181.0],
    ["M9",   23.98,   19.0], ["M9",   23.98,   25.0], ["M9",   23.98,   31.0],
    ["M9",   23.98,   69.0], ["M9",   23.98,   75.0], ["M9",   23.98,   81.0],
    ["M9",   23.98,  119.0], ["M9",   23.98,  125.0], ["M9",   23.98,  131.0],
    ["M9",   23.98,  169.0], ["M9",   23.98,  175.0], ["M9",   23.98,  181.0],
    ["M9",   29.38,   19.0], ["M9",   29.38,   25.0], ["M9",   29.38,   31.0],
    ["M9",   29.38,   69.0], ["M9",   29.38,   75.0], ["M9",   29.38,   81.0],
    ["M9",   29.38,  119.0], ["M9",   29.38,  125.0], ["M9",   29.38,  131.0],
    ["M9",   29.38,  169.0], ["M9",   29.38,  175.0], ["M9",   29.38,  181.0],
    ["M9",   67.18,   19.0], ["M9",   67.18,   25.0], ["M9",   67.18,   31.0],
    ["M9",   67.18,   69.0], ["M9",   67.18,   75.0], ["M9",   67.18,   81.0],
    ["M9",   67.18,  119.0], ["M9",   67.18,  125.0], ["M9",   67.18,  131.0],
    ["M9",   67.18,  169.0], ["M9",   67.18,  175.0], ["M9",   67.18,  181.0],
    ["M9",   72.58,   19.0], ["M9",   72.58,   25.0], ["M9",   72.58,   31.0],
    ["M9",   72.58,   69.0], ["M9",   72.58,   75.0], ["M9",   72.58,   81.0],
    ["M9",   72.58,  119.0], ["M9",   72.58,  125.0], ["M9",   72.58,  131.0],
    ["M9",   72.58,  169.0], ["M9",   72.58,  175.0], ["M9",   72.58,  181.0],
    ["M9",   77.98,   19.0], ["M9",   77.98,   25.0], ["M9",   77.98,   31.0],
    ["M9",   77.98,   69.0], ["M9",   77.98,   75.0], ["M9",   77.98,   81.0],
    ["M9",   77.98,  119.0], ["M9",   77.98,  125.0], ["M9",   77.98,  131.0],
    ["M9",   77.98,  169.0], ["M9",   77.98,  175.0], ["M9",   77.98,  181.0],
]
VSS = [
    ["M9",   42.88,   44.0], ["M9",   42.88,   50.0], ["M9",   42.88,   56.0],
    ["M9",   42.88,   94.0], ["M9",   42.88,  100.0], ["M9",   42.88,  106.0],
    ["M9",   42.88,  144.0], ["M9",   42.88,  150.0], ["M9",   42.88,  156.0],
    ["M9",   42.88,  194.0], ["M9",   42.88,  200.0], ["M9",   42.88,  206.0],
    ["M9",   48.28,   44.0], ["M9",   48.28,   50.0], ["M9",   48.28,   56.0],
    ["M9",   48.28,   94.0], ["M9",   48.28,  100.0], ["M9",   48.28,  106.0],
    ["M9",   48.28,  144.0], ["M9",   48.28,  150.0], ["M9",   48.28,  156.0],
    ["M9",   48.28,  194.0], ["M9",   48.28,  200.0], ["M9",   48.28,  206.0],
    ["M9",   53.68,   44.0], ["M9",   53.68,   50.0], ["M9",   53.68,   56.0],
    ["M9",   53.68,   94.0], ["M9",   53.68,  100.0], ["M9",   53.68,  106.0],
    ["M9",   53.68,  144.0], ["M9",   53.68,  150.0], ["M9",   53.68,  156.0],
    ["M9",   53.68,  194.0], ["M9",   53.68,  200.0], ["M9",   53.68,  206.0],
    ["M9",   96.88,   44.0], ["M9",   96.88,   50.0], ["M9",   96.88,   56.0],
    ["M9",   96.88,   94.0], ["M9",   96.88,  100.0], ["M9",   96.88,  106.0],
    ["M9",   96.88,  144.0], ["M9",   96.88,  150.0], ["M9",   96.88,  156.0],
    ["M9",   96.88,  194.0], ["M9",   96.88,  200.0], ["M9",   96.88,  206.0],
    ["M9",  102.28,   44.0], ["M9",  102.28,   50.0], ["M9",  102.28,   56.0],
    ["M9",  102.28,   94.0], ["M9",  102.28,  100.0], ["M9",  102.28,  106.0],
    ["M9",  102.28,  144.0], ["M9",  102.28,  150.0], ["M9",  102.28,  156.0],
    ["M9",  102.28,  194.0], ["M9",  102.28,  200.0], ["M9",  102.28,  206.0],
    ["M9",  107.68,   44.0], ["M9",  107.68,   50.0], ["M9",  107.68,   56.0],
    ["M9",  107.68,   94.0], ["M9",  107.68,  100.0], ["M9",  107.68,  106.0],
    ["M9",  107.68,  144.0], ["M9",  107.68,  150.0], ["M9",  107.68,  156.0],
    ["M9",  107.68,  194.0], ["M9",  107.68,  200.0], ["M9",  107.68,  206.0],
]

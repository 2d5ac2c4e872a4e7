# Supply bumps of the top, 16 um pads on a 50 um pitch for each rail, as feed points
# on the M9 straps under each pad. Written by scripts/bump_sources.py from the routed
# top's DEF (make bump-sources); do not edit.
# VDD: 12 x 5 bumps, 285 feed points
# VSS: 11 x 5 bumps, 270 feed points

[power]
sources.VDD = [
    ["M9", 21.280, 11.982],
    ["M9", 21.280, 17.315],
    ["M9", 21.280, 22.648],
    ["M9", 21.280, 61.982],
    ["M9", 21.280, 67.315],
    ["M9", 21.280, 72.648],
    ["M9", 21.280, 111.982],
    ["M9", 21.280, 117.315],
    ["M9", 21.280, 122.648],
    ["M9", 21.280, 161.982],
    ["M9", 21.280, 167.315],
    ["M9", 21.280, 172.648],
    ["M9", 21.280, 211.982],
    ["M9", 21.280, 217.315],
    ["M9", 21.280, 222.648],
    ["M9", 75.280, 11.982],
    ["M9", 75.280, 17.315],
    ["M9", 75.280, 22.648],
    ["M9", 64.480, 11.982],
    ["M9", 64.480, 17.315],
    ["M9", 64.480, 22.648],
    ["M9", 75.280, 61.982],
    ["M9", 75.280, 67.315],
    ["M9", 75.280, 72.648],
    ["M9", 64.480, 61.982],
    ["M9", 64.480, 67.315],
    ["M9", 64.480, 72.648],
    ["M9", 75.280, 111.982],
    ["M9", 75.280, 117.315],
    ["M9", 75.280, 122.648],
    ["M9", 64.480, 111.982],
    ["M9", 64.480, 117.315],
    ["M9", 64.480, 122.648],
    ["M9", 75.280, 161.982],
    ["M9", 75.280, 167.315],
    ["M9", 75.280, 172.648],
    ["M9", 64.480, 161.982],
    ["M9", 64.480, 167.315],
    ["M9", 64.480, 172.648],
    ["M9", 75.280, 211.982],
    ["M9", 75.280, 217.315],
    ["M9", 75.280, 222.648],
    ["M9", 64.480, 211.982],
    ["M9", 64.480, 217.315],
    ["M9", 64.480, 222.648],
    ["M9", 118.480, 11.982],
    ["M9", 118.480, 17.315],
    ["M9", 118.480, 22.648],
    ["M9", 118.480, 61.982],
    ["M9", 118.480, 67.315],
    ["M9", 118.480, 72.648],
    ["M9", 118.480, 111.982],
    ["M9", 118.480, 117.315],
    ["M9", 118.480, 122.648],
    ["M9", 118.480, 161.982],
    ["M9", 118.480, 167.315],
    ["M9", 118.480, 172.648],
    ["M9", 118.480, 211.982],
    ["M9", 118.480, 217.315],
    ["M9", 118.480, 222.648],
    ["M9", 172.480, 11.982],
    ["M9", 172.480, 17.315],
    ["M9", 172.480, 22.648],
    ["M9", 162.115, 11.982],
    ["M9", 162.115, 17.315],
    ["M9", 162.115, 22.648],
    ["M9", 172.480, 61.982],
    ["M9", 172.480, 67.315],
    ["M9", 172.480, 72.648],
    ["M9", 162.115, 61.982],
    ["M9", 162.115, 67.315],
    ["M9", 162.115, 72.648],
    ["M9", 172.480, 111.982],
    ["M9", 172.480, 117.315],
    ["M9", 172.480, 122.648],
    ["M9", 162.115, 111.982],
    ["M9", 162.115, 117.315],
    ["M9", 162.115, 122.648],
    ["M9", 172.480, 161.982],
    ["M9", 172.480, 167.315],
    ["M9", 172.480, 172.648],
    ["M9", 162.115, 161.982],
    ["M9", 162.115, 167.315],
    ["M9", 162.115, 172.648],
    ["M9", 172.480, 211.982],
    ["M9", 172.480, 217.315],
    ["M9", 172.480, 222.648],
    ["M9", 162.115, 211.982],
    ["M9", 162.115, 217.315],
    ["M9", 162.115, 222.648],
    ["M9", 226.480, 11.982],
    ["M9", 226.480, 17.315],
    ["M9", 226.480, 22.648],
    ["M9", 215.680, 11.982],
    ["M9", 215.680, 17.315],
    ["M9", 215.680, 22.648],
    ["M9", 226.480, 61.982],
    ["M9", 226.480, 67.315],
    ["M9", 226.480, 72.648],
    ["M9", 215.680, 61.982],
    ["M9", 215.680, 67.315],
    ["M9", 215.680, 72.648],
    ["M9", 226.480, 111.982],
    ["M9", 226.480, 117.315],
    ["M9", 226.480, 122.648],
    ["M9", 215.680, 111.982],
    ["M9", 215.680, 117.315],
    ["M9", 215.680, 122.648],
    ["M9", 226.480, 161.982],
    ["M9", 226.480, 167.315],
    ["M9", 226.480, 172.648],
    ["M9", 215.680, 161.982],
    ["M9", 215.680, 167.315],
    ["M9", 215.680, 172.648],
    ["M9", 226.480, 211.982],
    ["M9", 226.480, 217.315],
    ["M9", 226.480, 222.648],
    ["M9", 215.680, 211.982],
    ["M9", 215.680, 217.315],
    ["M9", 215.680, 222.648],
    ["M9", 269.680, 11.982],
    ["M9", 269.680, 17.315],
    ["M9", 269.680, 22.648],
    ["M9", 269.680, 61.982],
    ["M9", 269.680, 67.315],
    ["M9", 269.680, 72.648],
    ["M9", 269.680, 111.982],
    ["M9", 269.680, 117.315],
    ["M9", 269.680, 122.648],
    ["M9", 269.680, 161.982],
    ["M9", 269.680, 167.315],
    ["M9", 269.680, 172.648],
    ["M9", 269.680, 211.982],
    ["M9", 269.680, 217.315],
    ["M9", 269.680, 222.648],
    ["M9", 323.680, 11.982],
    ["M9", 323.680, 17.315],
    ["M9", 323.680, 22.648],
    ["M9", 312.880, 11.982],
    ["M9", 312.880, 17.315],
    ["M9", 312.880, 22.648],
    ["M9", 323.680, 61.982],
    ["M9", 323.680, 67.315],
    ["M9", 323.680, 72.648],
    ["M9", 312.880, 61.982],
    ["M9", 312.880, 67.315],
    ["M9", 312.880, 72.648],
    ["M9", 323.680, 111.982],
    ["M9", 323.680, 117.315],
    ["M9", 323.680, 122.648],
    ["M9", 312.880, 111.982],
    ["M9", 312.880, 117.315],
    ["M9", 312.880, 122.648],
    ["M9", 323.680, 161.982],
    ["M9", 323.680, 167.315],
    ["M9", 323.680, 172.648],
    ["M9", 312.880, 161.982],
    ["M9", 312.880, 167.315],
    ["M9", 312.880, 172.648],
    ["M9", 323.680, 211.982],
    ["M9", 323.680, 217.315],
    ["M9", 323.680, 222.648],
    ["M9", 312.880, 211.982],
    ["M9", 312.880, 217.315],
    ["M9", 312.880, 222.648],
    ["M9", 377.315, 11.982],
    ["M9", 377.315, 17.315],
    ["M9", 377.315, 22.648],
    ["M9", 366.880, 11.982],
    ["M9", 366.880, 17.315],
    ["M9", 366.880, 22.648],
    ["M9", 377.315, 61.982],
    ["M9", 377.315, 67.315],
    ["M9", 377.315, 72.648],
    ["M9", 366.880, 61.982],
    ["M9", 366.880, 67.315],
    ["M9", 366.880, 72.648],
    ["M9", 377.315, 111.982],
    ["M9", 377.315, 117.315],
    ["M9", 377.315, 122.648],
    ["M9", 366.880, 111.982],
    ["M9", 366.880, 117.315],
    ["M9", 366.880, 122.648],
    ["M9", 377.315, 161.982],
    ["M9", 377.315, 167.315],
    ["M9", 377.315, 172.648],
    ["M9", 366.880, 161.982],
    ["M9", 366.880, 167.315],
    ["M9", 366.880, 172.648],
    ["M9", 377.315, 211.982],
    ["M9", 377.315, 217.315],
    ["M9", 377.315, 222.648],
    ["M9", 366.880, 211.982],
    ["M9", 366.880, 217.315],
    ["M9", 366.880, 222.648],
    ["M9", 420.880, 11.982],
    ["M9", 420.880, 17.315],
    ["M9", 420.880, 22.648],
    ["M9", 420.880, 61.982],
    ["M9", 420.880, 67.315],
    ["M9", 420.880, 72.648],
    ["M9", 420.880, 111.982],
    ["M9", 420.880, 117.315],
    ["M9", 420.880, 122.648],
    ["M9", 420.880, 161.982],
    ["M9", 420.880, 167.315],
    ["M9", 420.880, 172.648],
    ["M9", 420.880, 211.982],
    ["M9", 420.880, 217.315],
    ["M9", 420.880, 222.648],
    ["M9", 474.880, 11.982],
    ["M9", 474.880, 17.315],
    ["M9", 474.880, 22.648],
    ["M9", 464.080, 11.982],
    ["M9", 464.080, 17.315],
    ["M9", 464.080, 22.648],
    ["M9", 474.880, 61.982],
    ["M9", 474.880, 67.315],
    ["M9", 474.880, 72.648],
    ["M9", 464.080, 61.982],
    ["M9", 464.080, 67.315],
    ["M9", 464.080, 72.648],
    ["M9", 474.880, 111.982],
    ["M9", 474.880, 117.315],
    ["M9", 474.880, 122.648],
    ["M9", 464.080, 111.982],
    ["M9", 464.080, 117.315],
    ["M9", 464.080, 122.648],
    ["M9", 474.880, 161.982],
    ["M9", 474.880, 167.315],
    ["M9", 474.880, 172.648],
    ["M9", 464.080, 161.982],
    ["M9", 464.080, 167.315],
    ["M9", 464.080, 172.648],
    ["M9", 474.880, 211.982],
    ["M9", 474.880, 217.315],
    ["M9", 474.880, 222.648],
    ["M9", 464.080, 211.982],
    ["M9", 464.080, 217.315],
    ["M9", 464.080, 222.648],
    ["M9", 518.080, 11.982],
    ["M9", 518.080, 17.315],
    ["M9", 518.080, 22.648],
    ["M9", 518.080, 61.982],
    ["M9", 518.080, 67.315],
    ["M9", 518.080, 72.648],
    ["M9", 518.080, 111.982],
    ["M9", 518.080, 117.315],
    ["M9", 518.080, 122.648],
    ["M9", 518.080, 161.982],
    ["M9", 518.080, 167.315],
    ["M9", 518.080, 172.648],
    ["M9", 518.080, 211.982],
    ["M9", 518.080, 217.315],
    ["M9", 518.080, 222.648],
    ["M9", 572.080, 11.982],
    ["M9", 572.080, 17.315],
    ["M9", 572.080, 22.648],
    ["M9", 561.915, 11.982],
    ["M9", 561.915, 17.315],
    ["M9", 561.915, 22.648],
    ["M9", 572.080, 61.982],
    ["M9", 572.080, 67.315],
    ["M9", 572.080, 72.648],
    ["M9", 561.915, 61.982],
    ["M9", 561.915, 67.315],
    ["M9", 561.915, 72.648],
    ["M9", 572.080, 111.982],
    ["M9", 572.080, 117.315],
    ["M9", 572.080, 122.648],
    ["M9", 561.915, 111.982],
    ["M9", 561.915, 117.315],
    ["M9", 561.915, 122.648],
    ["M9", 572.080, 161.982],
    ["M9", 572.080, 167.315],
    ["M9", 572.080, 172.648],
    ["M9", 561.915, 161.982],
    ["M9", 561.915, 167.315],
    ["M9", 561.915, 172.648],
    ["M9", 572.080, 211.982],
    ["M9", 572.080, 217.315],
    ["M9", 572.080, 222.648],
    ["M9", 561.915, 211.982],
    ["M9", 561.915, 217.315],
    ["M9", 561.915, 222.648],
]
sources.VSS = [
    ["M9", 48.280, 11.982],
    ["M9", 48.280, 17.315],
    ["M9", 48.280, 22.648],
    ["M9", 37.515, 11.982],
    ["M9", 37.515, 17.315],
    ["M9", 37.515, 22.648],
    ["M9", 48.280, 61.982],
    ["M9", 48.280, 67.315],
    ["M9", 48.280, 72.648],
    ["M9", 37.515, 61.982],
    ["M9", 37.515, 67.315],
    ["M9", 37.515, 72.648],
    ["M9", 48.280, 111.982],
    ["M9", 48.280, 117.315],
    ["M9", 48.280, 122.648],
    ["M9", 37.515, 111.982],
    ["M9", 37.515, 117.315],
    ["M9", 37.515, 122.648],
    ["M9", 48.280, 161.982],
    ["M9", 48.280, 167.315],
    ["M9", 48.280, 172.648],
    ["M9", 37.515, 161.982],
    ["M9", 37.515, 167.315],
    ["M9", 37.515, 172.648],
    ["M9", 48.280, 211.982],
    ["M9", 48.280, 217.315],
    ["M9", 48.280, 222.648],
    ["M9", 37.515, 211.982],
    ["M9", 37.515, 217.315],
    ["M9", 37.515, 222.648],
    ["M9", 102.115, 11.982],
    ["M9", 102.115, 17.315],
    ["M9", 102.115, 22.648],
    ["M9", 91.480, 11.982],
    ["M9", 91.480, 17.315],
    ["M9", 91.480, 22.648],
    ["M9", 102.115, 61.982],
    ["M9", 102.115, 67.315],
    ["M9", 102.115, 72.648],
    ["M9", 91.480, 61.982],
    ["M9", 91.480, 67.315],
    ["M9", 91.480, 72.648],
    ["M9", 102.115, 111.982],
    ["M9", 102.115, 117.315],
    ["M9", 102.115, 122.648],
    ["M9", 91.480, 111.982],
    ["M9", 91.480, 117.315],
    ["M9", 91.480, 122.648],
    ["M9", 102.115, 161.982],
    ["M9", 102.115, 167.315],
    ["M9", 102.115, 172.648],
    ["M9", 91.480, 161.982],
    ["M9", 91.480, 167.315],
    ["M9", 91.480, 172.648],
    ["M9", 102.115, 211.982],
    ["M9", 102.115, 217.315],
    ["M9", 102.115, 222.648],
    ["M9", 91.480, 211.982],
    ["M9", 91.480, 217.315],
    ["M9", 91.480, 222.648],
    ["M9", 145.480, 11.982],
    ["M9", 145.480, 17.315],
    ["M9", 145.480, 22.648],
    ["M9", 145.480, 61.982],
    ["M9", 145.480, 67.315],
    ["M9", 145.480, 72.648],
    ["M9", 145.480, 111.982],
    ["M9", 145.480, 117.315],
    ["M9", 145.480, 122.648],
    ["M9", 145.480, 161.982],
    ["M9", 145.480, 167.315],
    ["M9", 145.480, 172.648],
    ["M9", 145.480, 211.982],
    ["M9", 145.480, 217.315],
    ["M9", 145.480, 222.648],
    ["M9", 199.480, 11.982],
    ["M9", 199.480, 17.315],
    ["M9", 199.480, 22.648],
    ["M9", 188.680, 11.982],
    ["M9", 188.680, 17.315],
    ["M9", 188.680, 22.648],
    ["M9", 199.480, 61.982],
    ["M9", 199.480, 67.315],
    ["M9", 199.480, 72.648],
    ["M9", 188.680, 61.982],
    ["M9", 188.680, 67.315],
    ["M9", 188.680, 72.648],
    ["M9", 199.480, 111.982],
    ["M9", 199.480, 117.315],
    ["M9", 199.480, 122.648],
    ["M9", 188.680, 111.982],
    ["M9", 188.680, 117.315],
    ["M9", 188.680, 122.648],
    ["M9", 199.480, 161.982],
    ["M9", 199.480, 167.315],
    ["M9", 199.480, 172.648],
    ["M9", 188.680, 161.982],
    ["M9", 188.680, 167.315],
    ["M9", 188.680, 172.648],
    ["M9", 199.480, 211.982],
    ["M9", 199.480, 217.315],
    ["M9", 199.480, 222.648],
    ["M9", 188.680, 211.982],
    ["M9", 188.680, 217.315],
    ["M9", 188.680, 222.648],
    ["M9", 252.715, 11.982],
    ["M9", 252.715, 17.315],
    ["M9", 252.715, 22.648],
    ["M9", 242.680, 11.982],
    ["M9", 242.680, 17.315],
    ["M9", 242.680, 22.648],
    ["M9", 252.715, 61.982],
    ["M9", 252.715, 67.315],
    ["M9", 252.715, 72.648],
    ["M9", 242.680, 61.982],
    ["M9", 242.680, 67.315],
    ["M9", 242.680, 72.648],
    ["M9", 252.715, 111.982],
    ["M9", 252.715, 117.315],
    ["M9", 252.715, 122.648],
    ["M9", 242.680, 111.982],
    ["M9", 242.680, 117.315],
    ["M9", 242.680, 122.648],
    ["M9", 252.715, 161.982],
    ["M9", 252.715, 167.315],
    ["M9", 252.715, 172.648],
    ["M9", 242.680, 161.982],
    ["M9", 242.680, 167.315],
    ["M9", 242.680, 172.648],
    ["M9", 252.715, 211.982],
    ["M9", 252.715, 217.315],
    ["M9", 252.715, 222.648],
    ["M9", 242.680, 211.982],
    ["M9", 242.680, 217.315],
    ["M9", 242.680, 222.648],
    ["M9", 296.680, 11.982],
    ["M9", 296.680, 17.315],
    ["M9", 296.680, 22.648],
    ["M9", 296.680, 61.982],
    ["M9", 296.680, 67.315],
    ["M9", 296.680, 72.648],
    ["M9", 296.680, 111.982],
    ["M9", 296.680, 117.315],
    ["M9", 296.680, 122.648],
    ["M9", 296.680, 161.982],
    ["M9", 296.680, 167.315],
    ["M9", 296.680, 172.648],
    ["M9", 296.680, 211.982],
    ["M9", 296.680, 217.315],
    ["M9", 296.680, 222.648],
    ["M9", 350.680, 11.982],
    ["M9", 350.680, 17.315],
    ["M9", 350.680, 22.648],
    ["M9", 339.880, 11.982],
    ["M9", 339.880, 17.315],
    ["M9", 339.880, 22.648],
    ["M9", 350.680, 61.982],
    ["M9", 350.680, 67.315],
    ["M9", 350.680, 72.648],
    ["M9", 339.880, 61.982],
    ["M9", 339.880, 67.315],
    ["M9", 339.880, 72.648],
    ["M9", 350.680, 111.982],
    ["M9", 350.680, 117.315],
    ["M9", 350.680, 122.648],
    ["M9", 339.880, 111.982],
    ["M9", 339.880, 117.315],
    ["M9", 339.880, 122.648],
    ["M9", 350.680, 161.982],
    ["M9", 350.680, 167.315],
    ["M9", 350.680, 172.648],
    ["M9", 339.880, 161.982],
    ["M9", 339.880, 167.315],
    ["M9", 339.880, 172.648],
    ["M9", 350.680, 211.982],
    ["M9", 350.680, 217.315],
    ["M9", 350.680, 222.648],
    ["M9", 339.880, 211.982],
    ["M9", 339.880, 217.315],
    ["M9", 339.880, 222.648],
    ["M9", 393.880, 11.982],
    ["M9", 393.880, 17.315],
    ["M9", 393.880, 22.648],
    ["M9", 393.880, 61.982],
    ["M9", 393.880, 67.315],
    ["M9", 393.880, 72.648],
    ["M9", 393.880, 111.982],
    ["M9", 393.880, 117.315],
    ["M9", 393.880, 122.648],
    ["M9", 393.880, 161.982],
    ["M9", 393.880, 167.315],
    ["M9", 393.880, 172.648],
    ["M9", 393.880, 211.982],
    ["M9", 393.880, 217.315],
    ["M9", 393.880, 222.648],
    ["M9", 447.880, 11.982],
    ["M9", 447.880, 17.315],
    ["M9", 447.880, 22.648],
    ["M9", 437.315, 11.982],
    ["M9", 437.315, 17.315],
    ["M9", 437.315, 22.648],
    ["M9", 447.880, 61.982],
    ["M9", 447.880, 67.315],
    ["M9", 447.880, 72.648],
    ["M9", 437.315, 61.982],
    ["M9", 437.315, 67.315],
    ["M9", 437.315, 72.648],
    ["M9", 447.880, 111.982],
    ["M9", 447.880, 117.315],
    ["M9", 447.880, 122.648],
    ["M9", 437.315, 111.982],
    ["M9", 437.315, 117.315],
    ["M9", 437.315, 122.648],
    ["M9", 447.880, 161.982],
    ["M9", 447.880, 167.315],
    ["M9", 447.880, 172.648],
    ["M9", 437.315, 161.982],
    ["M9", 437.315, 167.315],
    ["M9", 437.315, 172.648],
    ["M9", 447.880, 211.982],
    ["M9", 447.880, 217.315],
    ["M9", 447.880, 222.648],
    ["M9", 437.315, 211.982],
    ["M9", 437.315, 217.315],
    ["M9", 437.315, 222.648],
    ["M9", 501.880, 11.982],
    ["M9", 501.880, 17.315],
    ["M9", 501.880, 22.648],
    ["M9", 491.080, 11.982],
    ["M9", 491.080, 17.315],
    ["M9", 491.080, 22.648],
    ["M9", 501.880, 61.982],
    ["M9", 501.880, 67.315],
    ["M9", 501.880, 72.648],
    ["M9", 491.080, 61.982],
    ["M9", 491.080, 67.315],
    ["M9", 491.080, 72.648],
    ["M9", 501.880, 111.982],
    ["M9", 501.880, 117.315],
    ["M9", 501.880, 122.648],
    ["M9", 491.080, 111.982],
    ["M9", 491.080, 117.315],
    ["M9", 491.080, 122.648],
    ["M9", 501.880, 161.982],
    ["M9", 501.880, 167.315],
    ["M9", 501.880, 172.648],
    ["M9", 491.080, 161.982],
    ["M9", 491.080, 167.315],
    ["M9", 491.080, 172.648],
    ["M9", 501.880, 211.982],
    ["M9", 501.880, 217.315],
    ["M9", 501.880, 222.648],
    ["M9", 491.080, 211.982],
    ["M9", 491.080, 217.315],
    ["M9", 491.080, 222.648],
    ["M9", 545.080, 11.982],
    ["M9", 545.080, 17.315],
    ["M9", 545.080, 22.648],
    ["M9", 545.080, 61.982],
    ["M9", 545.080, 67.315],
    ["M9", 545.080, 72.648],
    ["M9", 545.080, 111.982],
    ["M9", 545.080, 117.315],
    ["M9", 545.080, 122.648],
    ["M9", 545.080, 161.982],
    ["M9", 545.080, 167.315],
    ["M9", 545.080, 172.648],
    ["M9", 545.080, 211.982],
    ["M9", 545.080, 217.315],
    ["M9", 545.080, 222.648],
]

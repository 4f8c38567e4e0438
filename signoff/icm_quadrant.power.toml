# Written by flow/scripts/bumps.py from the top's power grid.
[power]
sources.VDD = [["M9", 33.080, 13.940], ["M9", 33.080, 63.940], ["M9", 33.080, 113.940], ["M9", 33.080, 163.940], ["M9", 33.080, 213.940], ["M9", 81.080, 13.940], ["M9", 81.080, 63.940], ["M9", 81.080, 113.940], ["M9", 81.080, 163.940], ["M9", 81.080, 213.940], ["M9", 129.080, 13.940], ["M9", 129.080, 63.940], ["M9", 129.080, 113.940], ["M9", 129.080, 163.940], ["M9", 129.080, 213.940], ["M9", 189.080, 13.940], ["M9", 177.080, 13.940], ["M9", 189.080, 63.940], ["M9", 177.080, 63.940], ["M9", 189.080, 113.940], ["M9", 177.080, 113.940], ["M9", 237.080, 13.940], ["M9", 225.080, 13.940], ["M9", 237.080, 63.940], ["M9", 225.080, 63.940], ["M9", 237.080, 113.940], ["M9", 225.080, 113.940], ["M9", 237.080, 163.940], ["M9", 225.080, 163.940], ["M9", 237.080, 213.940], ["M9", 225.080, 213.940], ["M9", 285.080, 13.940], ["M9", 285.080, 63.940], ["M9", 285.080, 113.940], ["M9", 285.080, 163.940], ["M9", 285.080, 213.940], ["M9", 333.080, 13.940], ["M9", 333.080, 63.940], ["M9", 333.080, 113.940], ["M9", 333.080, 163.940], ["M9", 333.080, 213.940]]
sources.VSS = [["M9", 63.080, 38.940], ["M9", 51.080, 38.940], ["M9", 63.080, 88.940], ["M9", 51.080, 88.940], ["M9", 63.080, 138.940], ["M9", 51.080, 138.940], ["M9", 63.080, 188.940], ["M9", 51.080, 188.940], ["M9", 111.080, 38.940], ["M9", 111.080, 88.940], ["M9", 111.080, 138.940], ["M9", 111.080, 188.940], ["M9", 159.080, 38.940], ["M9", 159.080, 88.940], ["M9", 159.080, 138.940], ["M9", 207.080, 38.940], ["M9", 207.080, 88.940], ["M9", 207.080, 138.940], ["M9", 255.080, 38.940], ["M9", 255.080, 88.940], ["M9", 255.080, 138.940], ["M9", 255.080, 188.940], ["M9", 315.080, 38.940], ["M9", 303.080, 38.940], ["M9", 315.080, 88.940], ["M9", 303.080, 88.940], ["M9", 315.080, 138.940], ["M9", 303.080, 138.940], ["M9", 315.080, 188.940], ["M9", 303.080, 188.940]]

# Bump feed points of the top level, written by scripts/bump_sources.tcl from
# the power grid and the package's bump grid. Do not edit: run make bumps.

[power]
sources.VDD = [
  ["M9", 22.400, 14.000],
  ["M9", 22.400, 16.000],
  ["M9", 22.400, 18.000],
  ["M9", 22.400, 20.000],
  ["M9", 22.400, 22.000],
  ["M9", 22.400, 24.000],
  ["M9", 22.400, 26.000],
  ["M9", 62.400, 14.000],
  ["M9", 62.400, 16.000],
  ["M9", 62.400, 18.000],
  ["M9", 62.400, 20.000],
  ["M9", 62.400, 22.000],
  ["M9", 62.400, 24.000],
  ["M9", 62.400, 26.000],
  ["M9", 102.400, 14.000],
  ["M9", 102.400, 16.000],
  ["M9", 102.400, 18.000],
  ["M9", 102.400, 20.000],
  ["M9", 102.400, 22.000],
  ["M9", 102.400, 24.000],
  ["M9", 102.400, 26.000],
  ["M9", 142.400, 14.000],
  ["M9", 142.400, 16.000],
  ["M9", 142.400, 18.000],
  ["M9", 142.400, 20.000],
  ["M9", 142.400, 22.000],
  ["M9", 142.400, 24.000],
  ["M9", 142.400, 26.000],
  ["M9", 182.400, 14.000],
  ["M9", 182.400, 16.000],
  ["M9", 182.400, 18.000],
  ["M9", 182.400, 20.000],
  ["M9", 182.400, 22.000],
  ["M9", 182.400, 24.000],
  ["M9", 182.400, 26.000],
  ["M9", 222.400, 14.000],
  ["M9", 222.400, 16.000],
  ["M9", 222.400, 18.000],
  ["M9", 222.400, 20.000],
  ["M9", 222.400, 22.000],
  ["M9", 222.400, 24.000],
  ["M9", 222.400, 26.000],
  ["M9", 262.400, 14.000],
  ["M9", 262.400, 16.000],
  ["M9", 262.400, 18.000],
  ["M9", 262.400, 20.000],
  ["M9", 262.400, 22.000],
  ["M9", 262.400, 24.000],
  ["M9", 262.400, 26.000],
  ["M9", 302.400, 14.000],
  ["M9", 302.400, 16.000],
  ["M9", 302.400, 18.000],
  ["M9", 302.400, 20.000],
  ["M9", 302.400, 22.000],
  ["M9", 302.400, 24.000],
  ["M9", 302.400, 26.000],
  ["M9", 342.400, 14.000],
  ["M9", 342.400, 16.000],
  ["M9", 342.400, 18.000],
  ["M9", 342.400, 20.000],
  ["M9", 342.400, 22.000],
  ["M9", 342.400, 24.000],
  ["M9", 342.400, 26.000],
  ["M9", 382.400, 14.000],
  ["M9", 382.400, 16.000],
  ["M9", 382.400, 18.000],
  ["M9", 382.400, 20.000],
  ["M9", 382.400, 22.000],
  ["M9", 382.400, 24.000],
  ["M9", 382.400, 26.000],
  ["M9", 422.400, 14.000],
  ["M9", 422.400, 16.000],
  ["M9", 422.400, 18.000],
  ["M9", 422.400, 20.000],
  ["M9", 422.400, 22.000],
  ["M9", 422.400, 24.000],
  ["M9", 422.400, 26.000],
  ["M9", 462.400, 14.000],
  ["M9", 462.400, 16.000],
  ["M9", 462.400, 18.000],
  ["M9", 462.400, 20.000],
  ["M9", 462.400, 22.000],
  ["M9", 462.400, 24.000],
  ["M9", 462.400, 26.000],
  ["M9", 502.400, 14.000],
  ["M9", 502.400, 16.000],
  ["M9", 502.400, 18.000],
  ["M9", 502.400, 20.000],
  ["M9", 502.400, 22.000],
  ["M9", 502.400, 24.000],
  ["M9", 502.400, 26.000],
  ["M9", 542.400, 14.000],
  ["M9", 542.400, 16.000],
  ["M9", 542.400, 18.000],
  ["M9", 542.400, 20.000],
  ["M9", 542.400, 22.000],
  ["M9", 542.400, 24.000],
  ["M9", 542.400, 26.000],
  ["M9", 582.400, 14.000],
  ["M9", 582.400, 16.000],
  ["M9", 582.400, 18.000],
  ["M9", 582.400, 20.000],
  ["M9", 582.400, 22.000],
  ["M9", 582.400, 24.000],
  ["M9", 582.400, 26.000],
  ["M9", 22.400, 54.000],
  ["M9", 22.400, 56.000],
  ["M9", 22.400, 58.000],
  ["M9", 22.400, 60.000],
  ["M9", 22.400, 62.000],
  ["M9", 22.400, 64.000],
  ["M9", 22.400, 66.000],
  ["M9", 62.400, 54.000],
  ["M9", 62.400, 56.000],
  ["M9", 62.400, 58.000],
  ["M9", 62.400, 60.000],
  ["M9", 62.400, 62.000],
  ["M9", 62.400, 64.000],
  ["M9", 62.400, 66.000],
  ["M9", 102.400, 54.000],
  ["M9", 102.400, 56.000],
  ["M9", 102.400, 58.000],
  ["M9", 102.400, 60.000],
  ["M9", 102.400, 62.000],
  ["M9", 102.400, 64.000],
  ["M9", 102.400, 66.000],
  ["M9", 142.400, 54.000],
  ["M9", 142.400, 56.000],
  ["M9", 142.400, 58.000],
  ["M9", 142.400, 60.000],
  ["M9", 142.400, 62.000],
  ["M9", 142.400, 64.000],
  ["M9", 142.400, 66.000],
  ["M9", 182.400, 54.000],
  ["M9", 182.400, 56.000],
  ["M9", 182.400, 58.000],
  ["M9", 182.400, 60.000],
  ["M9", 182.400, 62.000],
  ["M9", 182.400, 64.000],
  ["M9", 182.400, 66.000],
  ["M9", 222.400, 54.000],
  ["M9", 222.400, 56.000],
  ["M9", 222.400, 58.000],
  ["M9", 222.400, 60.000],
  ["M9", 222.400, 62.000],
  ["M9", 222.400, 64.000],
  ["M9", 222.400, 66.000],
  ["M9", 262.400, 54.000],
  ["M9", 262.400, 56.000],
  ["M9", 262.400, 58.000],
  ["M9", 262.400, 60.000],
  ["M9", 262.400, 62.000],
  ["M9", 262.400, 64.000],
  ["M9", 262.400, 66.000],
  ["M9", 302.400, 54.000],
  ["M9", 302.400, 56.000],
  ["M9", 302.400, 58.000],
  ["M9", 302.400, 60.000],
  ["M9", 302.400, 62.000],
  ["M9", 302.400, 64.000],
  ["M9", 302.400, 66.000],
  ["M9", 342.400, 54.000],
  ["M9", 342.400, 56.000],
  ["M9", 342.400, 58.000],
  ["M9", 342.400, 60.000],
  ["M9", 342.400, 62.000],
  ["M9", 342.400, 64.000],
  ["M9", 342.400, 66.000],
  ["M9", 382.400, 54.000],
  ["M9", 382.400, 56.000],
  ["M9", 382.400, 58.000],
  ["M9", 382.400, 60.000],
  ["M9", 382.400, 62.000],
  ["M9", 382.400, 64.000],
  ["M9", 382.400, 66.000],
  ["M9", 422.400, 54.000],
  ["M9", 422.400, 56.000],
  ["M9", 422.400, 58.000],
  ["M9", 422.400, 60.000],
  ["M9", 422.400, 62.000],
  ["M9", 422.400, 64.000],
  ["M9", 422.400, 66.000],
  ["M9", 462.400, 54.000],
  ["M9", 462.400, 56.000],
  ["M9", 462.400, 58.000],
  ["M9", 462.400, 60.000],
  ["M9", 462.400, 62.000],
  ["M9", 462.400, 64.000],
  ["M9", 462.400, 66.000],
  ["M9", 502.400, 54.000],
  ["M9", 502.400, 56.000],
  ["M9", 502.400, 58.000],
  ["M9", 502.400, 60.000],
  ["M9", 502.400, 62.000],
  ["M9", 502.400, 64.000],
  ["M9", 502.400, 66.000],
  ["M9", 542.400, 54.000],
  ["M9", 542.400, 56.000],
  ["M9", 542.400, 58.000],
  ["M9", 542.400, 60.000],
  ["M9", 542.400, 62.000],
  ["M9", 542.400, 64.000],
  ["M9", 542.400, 66.000],
  ["M9", 582.400, 54.000],
  ["M9", 582.400, 56.000],
  ["M9", 582.400, 58.000],
  ["M9", 582.400, 60.000],
  ["M9", 582.400, 62.000],
  ["M9", 582.400, 64.000],
  ["M9", 582.400, 66.000],
  ["M9", 22.400, 94.000],
  ["M9", 22.400, 96.000],
  ["M9", 22.400, 98.000],
  ["M9", 22.400, 100.000],
  ["M9", 22.400, 102.000],
  ["M9", 22.400, 104.000],
  ["M9", 22.400, 106.000],
  ["M9", 62.400, 94.000],
  ["M9", 62.400, 96.000],
  ["M9", 62.400, 98.000],
  ["M9", 62.400, 100.000],
  ["M9", 62.400, 102.000],
  ["M9", 62.400, 104.000],
  ["M9", 62.400, 106.000],
  ["M9", 102.400, 94.000],
  ["M9", 102.400, 96.000],
  ["M9", 102.400, 98.000],
  ["M9", 102.400, 100.000],
  ["M9", 102.400, 102.000],
  ["M9", 102.400, 104.000],
  ["M9", 102.400, 106.000],
  ["M9", 142.400, 94.000],
  ["M9", 142.400, 96.000],
  ["M9", 142.400, 98.000],
  ["M9", 142.400, 100.000],
  ["M9", 142.400, 102.000],
  ["M9", 142.400, 104.000],
  ["M9", 142.400, 106.000],
  ["M9", 182.400, 94.000],
  ["M9", 182.400, 96.000],
  ["M9", 182.400, 98.000],
  ["M9", 182.400, 100.000],
  ["M9", 182.400, 102.000],
  ["M9", 182.400, 104.000],
  ["M9", 182.400, 106.000],
  ["M9", 222.400, 94.000],
  ["M9", 222.400, 96.000],
  ["M9", 222.400, 98.000],
  ["M9", 222.400, 100.000],
  ["M9", 222.400, 102.000],
  ["M9", 222.400, 104.000],
  ["M9", 222.400, 106.000],
  ["M9", 262.400, 94.000],
  ["M9", 262.400, 96.000],
  ["M9", 262.400, 98.000],
  ["M9", 262.400, 100.000],
  ["M9", 262.400, 102.000],
  ["M9", 262.400, 104.000],
  ["M9", 262.400, 106.000],
  ["M9", 302.400, 94.000],
  ["M9", 302.400, 96.000],
  ["M9", 302.400, 98.000],
  ["M9", 302.400, 100.000],
  ["M9", 302.400, 102.000],
  ["M9", 302.400, 104.000],
  ["M9", 302.400, 106.000],
  ["M9", 342.400, 94.000],
  ["M9", 342.400, 96.000],
  ["M9", 342.400, 98.000],
  ["M9", 342.400, 100.000],
  ["M9", 342.400, 102.000],
  ["M9", 342.400, 104.000],
  ["M9", 342.400, 106.000],
  ["M9", 382.400, 94.000],
  ["M9", 382.400, 96.000],
  ["M9", 382.400, 98.000],
  ["M9", 382.400, 100.000],
  ["M9", 382.400, 102.000],
  ["M9", 382.400, 104.000],
  ["M9", 382.400, 106.000],
  ["M9", 422.400, 94.000],
  ["M9", 422.400, 96.000],
  ["M9", 422.400, 98.000],
  ["M9", 422.400, 100.000],
  ["M9", 422.400, 102.000],
  ["M9", 422.400, 104.000],
  ["M9", 422.400, 106.000],
  ["M9", 462.400, 94.000],
  ["M9", 462.400, 96.000],
  ["M9", 462.400, 98.000],
  ["M9", 462.400, 100.000],
  ["M9", 462.400, 102.000],
  ["M9", 462.400, 104.000],
  ["M9", 462.400, 106.000],
  ["M9", 502.400, 94.000],
  ["M9", 502.400, 96.000],
  ["M9", 502.400, 98.000],
  ["M9", 502.400, 100.000],
  ["M9", 502.400, 102.000],
  ["M9", 502.400, 104.000],
  ["M9", 502.400, 106.000],
  ["M9", 542.400, 94.000],
  ["M9", 542.400, 96.000],
  ["M9", 542.400, 98.000],
  ["M9", 542.400, 100.000],
  ["M9", 542.400, 102.000],
  ["M9", 542.400, 104.000],
  ["M9", 542.400, 106.000],
  ["M9", 582.400, 94.000],
  ["M9", 582.400, 96.000],
  ["M9", 582.400, 98.000],
  ["M9", 582.400, 100.000],
  ["M9", 582.400, 102.000],
  ["M9", 582.400, 104.000],
  ["M9", 582.400, 106.000],
  ["M9", 22.400, 134.000],
  ["M9", 22.400, 136.000],
  ["M9", 22.400, 138.000],
  ["M9", 22.400, 140.000],
  ["M9", 22.400, 142.000],
  ["M9", 22.400, 144.000],
  ["M9", 22.400, 146.000],
  ["M9", 62.400, 134.000],
  ["M9", 62.400, 136.000],
  ["M9", 62.400, 138.000],
  ["M9", 62.400, 140.000],
  ["M9", 62.400, 142.000],
  ["M9", 62.400, 144.000],
  ["M9", 62.400, 146.000],
  ["M9", 102.400, 134.000],
  ["M9", 102.400, 136.000],
  ["M9", 102.400, 138.000],
  ["M9", 102.400, 140.000],
  ["M9", 102.400, 142.000],
  ["M9", 102.400, 144.000],
  ["M9", 102.400, 146.000],
  ["M9", 142.400, 134.000],
  ["M9", 142.400, 136.000],
  ["M9", 142.400, 138.000],
  ["M9", 142.400, 140.000],
  ["M9", 142.400, 142.000],
  ["M9", 142.400, 144.000],
  ["M9", 142.400, 146.000],
  ["M9", 182.400, 134.000],
  ["M9", 182.400, 136.000],
  ["M9", 182.400, 138.000],
  ["M9", 182.400, 140.000],
  ["M9", 182.400, 142.000],
  ["M9", 182.400, 144.000],
  ["M9", 182.400, 146.000],
  ["M9", 222.400, 134.000],
  ["M9", 222.400, 136.000],
  ["M9", 222.400, 138.000],
  ["M9", 222.400, 140.000],
  ["M9", 222.400, 142.000],
  ["M9", 222.400, 144.000],
  ["M9", 222.400, 146.000],
  ["M9", 262.400, 134.000],
  ["M9", 262.400, 136.000],
  ["M9", 262.400, 138.000],
  ["M9", 262.400, 140.000],
  ["M9", 262.400, 142.000],
  ["M9", 262.400, 144.000],
  ["M9", 262.400, 146.000],
  ["M9", 302.400, 134.000],
  ["M9", 302.400, 136.000],
  ["M9", 302.400, 138.000],
  ["M9", 302.400, 140.000],
  ["M9", 302.400, 142.000],
  ["M9", 302.400, 144.000],
  ["M9", 302.400, 146.000],
  ["M9", 342.400, 134.000],
  ["M9", 342.400, 136.000],
  ["M9", 342.400, 138.000],
  ["M9", 342.400, 140.000],
  ["M9", 342.400, 142.000],
  ["M9", 342.400, 144.000],
  ["M9", 342.400, 146.000],
  ["M9", 382.400, 134.000],
  ["M9", 382.400, 136.000],
  ["M9", 382.400, 138.000],
  ["M9", 382.400, 140.000],
  ["M9", 382.400, 142.000],
  ["M9", 382.400, 144.000],
  ["M9", 382.400, 146.000],
  ["M9", 422.400, 134.000],
  ["M9", 422.400, 136.000],
  ["M9", 422.400, 138.000],
  ["M9", 422.400, 140.000],
  ["M9", 422.400, 142.000],
  ["M9", 422.400, 144.000],
  ["M9", 422.400, 146.000],
  ["M9", 462.400, 134.000],
  ["M9", 462.400, 136.000],
  ["M9", 462.400, 138.000],
  ["M9", 462.400, 140.000],
  ["M9", 462.400, 142.000],
  ["M9", 462.400, 144.000],
  ["M9", 462.400, 146.000],
  ["M9", 502.400, 134.000],
  ["M9", 502.400, 136.000],
  ["M9", 502.400, 138.000],
  ["M9", 502.400, 140.000],
  ["M9", 502.400, 142.000],
  ["M9", 502.400, 144.000],
  ["M9", 502.400, 146.000],
  ["M9", 542.400, 134.000],
  ["M9", 542.400, 136.000],
  ["M9", 542.400, 138.000],
  ["M9", 542.400, 140.000],
  ["M9", 542.400, 142.000],
  ["M9", 542.400, 144.000],
  ["M9", 542.400, 146.000],
  ["M9", 582.400, 134.000],
  ["M9", 582.400, 136.000],
  ["M9", 582.400, 138.000],
  ["M9", 582.400, 140.000],
  ["M9", 582.400, 142.000],
  ["M9", 582.400, 144.000],
  ["M9", 582.400, 146.000],
  ["M9", 22.400, 174.000],
  ["M9", 22.400, 176.000],
  ["M9", 22.400, 178.000],
  ["M9", 22.400, 180.000],
  ["M9", 22.400, 182.000],
  ["M9", 22.400, 184.000],
  ["M9", 22.400, 186.000],
  ["M9", 62.400, 174.000],
  ["M9", 62.400, 176.000],
  ["M9", 62.400, 178.000],
  ["M9", 62.400, 180.000],
  ["M9", 62.400, 182.000],
  ["M9", 62.400, 184.000],
  ["M9", 62.400, 186.000],
  ["M9", 102.400, 174.000],
  ["M9", 102.400, 176.000],
  ["M9", 102.400, 178.000],
  ["M9", 102.400, 180.000],
  ["M9", 102.400, 182.000],
  ["M9", 102.400, 184.000],
  ["M9", 102.400, 186.000],
  ["M9", 142.400, 174.000],
  ["M9", 142.400, 176.000],
  ["M9", 142.400, 178.000],
  ["M9", 142.400, 180.000],
  ["M9", 142.400, 182.000],
  ["M9", 142.400, 184.000],
  ["M9", 142.400, 186.000],
  ["M9", 182.400, 174.000],
  ["M9", 182.400, 176.000],
  ["M9", 182.400, 178.000],
  ["M9", 182.400, 180.000],
  ["M9", 182.400, 182.000],
  ["M9", 182.400, 184.000],
  ["M9", 182.400, 186.000],
  ["M9", 222.400, 174.000],
  ["M9", 222.400, 176.000],
  ["M9", 222.400, 178.000],
  ["M9", 222.400, 180.000],
  ["M9", 222.400, 182.000],
  ["M9", 222.400, 184.000],
  ["M9", 222.400, 186.000],
  ["M9", 262.400, 174.000],
  ["M9", 262.400, 176.000],
  ["M9", 262.400, 178.000],
  ["M9", 262.400, 180.000],
  ["M9", 262.400, 182.000],
  ["M9", 262.400, 184.000],
  ["M9", 262.400, 186.000],
  ["M9", 302.400, 174.000],
  ["M9", 302.400, 176.000],
  ["M9", 302.400, 178.000],
  ["M9", 302.400, 180.000],
  ["M9", 302.400, 182.000],
  ["M9", 302.400, 184.000],
  ["M9", 302.400, 186.000],
  ["M9", 342.400, 174.000],
  ["M9", 342.400, 176.000],
  ["M9", 342.400, 178.000],
  ["M9", 342.400, 180.000],
  ["M9", 342.400, 182.000],
  ["M9", 342.400, 184.000],
  ["M9", 342.400, 186.000],
  ["M9", 382.400, 174.000],
  ["M9", 382.400, 176.000],
  ["M9", 382.400, 178.000],
  ["M9", 382.400, 180.000],
  ["M9", 382.400, 182.000],
  ["M9", 382.400, 184.000],
  ["M9", 382.400, 186.000],
  ["M9", 422.400, 174.000],
  ["M9", 422.400, 176.000],
  ["M9", 422.400, 178.000],
  ["M9", 422.400, 180.000],
  ["M9", 422.400, 182.000],
  ["M9", 422.400, 184.000],
  ["M9", 422.400, 186.000],
  ["M9", 462.400, 174.000],
  ["M9", 462.400, 176.000],
  ["M9", 462.400, 178.000],
  ["M9", 462.400, 180.000],
  ["M9", 462.400, 182.000],
  ["M9", 462.400, 184.000],
  ["M9", 462.400, 186.000],
  ["M9", 502.400, 174.000],
  ["M9", 502.400, 176.000],
  ["M9", 502.400, 178.000],
  ["M9", 502.400, 180.000],
  ["M9", 502.400, 182.000],
  ["M9", 502.400, 184.000],
  ["M9", 502.400, 186.000],
  ["M9", 542.400, 174.000],
  ["M9", 542.400, 176.000],
  ["M9", 542.400, 178.000],
  ["M9", 542.400, 180.000],
  ["M9", 542.400, 182.000],
  ["M9", 542.400, 184.000],
  ["M9", 542.400, 186.000],
  ["M9", 582.400, 174.000],
  ["M9", 582.400, 176.000],
  ["M9", 582.400, 178.000],
  ["M9", 582.400, 180.000],
  ["M9", 582.400, 182.000],
  ["M9", 582.400, 184.000],
  ["M9", 582.400, 186.000],
  ["M9", 22.400, 214.000],
  ["M9", 22.400, 216.000],
  ["M9", 22.400, 218.000],
  ["M9", 22.400, 220.000],
  ["M9", 22.400, 222.000],
  ["M9", 22.400, 224.000],
  ["M9", 22.400, 226.000],
  ["M9", 62.400, 214.000],
  ["M9", 62.400, 216.000],
  ["M9", 62.400, 218.000],
  ["M9", 62.400, 220.000],
  ["M9", 62.400, 222.000],
  ["M9", 62.400, 224.000],
  ["M9", 62.400, 226.000],
  ["M9", 102.400, 214.000],
  ["M9", 102.400, 216.000],
  ["M9", 102.400, 218.000],
  ["M9", 102.400, 220.000],
  ["M9", 102.400, 222.000],
  ["M9", 102.400, 224.000],
  ["M9", 102.400, 226.000],
  ["M9", 142.400, 214.000],
  ["M9", 142.400, 216.000],
  ["M9", 142.400, 218.000],
  ["M9", 142.400, 220.000],
  ["M9", 142.400, 222.000],
  ["M9", 142.400, 224.000],
  ["M9", 142.400, 226.000],
  ["M9", 182.400, 214.000],
  ["M9", 182.400, 216.000],
  ["M9", 182.400, 218.000],
  ["M9", 182.400, 220.000],
  ["M9", 182.400, 222.000],
  ["M9", 182.400, 224.000],
  ["M9", 182.400, 226.000],
  ["M9", 222.400, 214.000],
  ["M9", 222.400, 216.000],
  ["M9", 222.400, 218.000],
  ["M9", 222.400, 220.000],
  ["M9", 222.400, 222.000],
  ["M9", 222.400, 224.000],
  ["M9", 222.400, 226.000],
  ["M9", 262.400, 214.000],
  ["M9", 262.400, 216.000],
  ["M9", 262.400, 218.000],
  ["M9", 262.400, 220.000],
  ["M9", 262.400, 222.000],
  ["M9", 262.400, 224.000],
  ["M9", 262.400, 226.000],
  ["M9", 302.400, 214.000],
  ["M9", 302.400, 216.000],
  ["M9", 302.400, 218.000],
  ["M9", 302.400, 220.000],
  ["M9", 302.400, 222.000],
  ["M9", 302.400, 224.000],
  ["M9", 302.400, 226.000],
  ["M9", 342.400, 214.000],
  ["M9", 342.400, 216.000],
  ["M9", 342.400, 218.000],
  ["M9", 342.400, 220.000],
  ["M9", 342.400, 222.000],
  ["M9", 342.400, 224.000],
  ["M9", 342.400, 226.000],
  ["M9", 382.400, 214.000],
  ["M9", 382.400, 216.000],
  ["M9", 382.400, 218.000],
  ["M9", 382.400, 220.000],
  ["M9", 382.400, 222.000],
  ["M9", 382.400, 224.000],
  ["M9", 382.400, 226.000],
  ["M9", 422.400, 214.000],
  ["M9", 422.400, 216.000],
  ["M9", 422.400, 218.000],
  ["M9", 422.400, 220.000],
  ["M9", 422.400, 222.000],
  ["M9", 422.400, 224.000],
  ["M9", 422.400, 226.000],
  ["M9", 462.400, 214.000],
  ["M9", 462.400, 216.000],
  ["M9", 462.400, 218.000],
  ["M9", 462.400, 220.000],
  ["M9", 462.400, 222.000],
  ["M9", 462.400, 224.000],
  ["M9", 462.400, 226.000],
  ["M9", 502.400, 214.000],
  ["M9", 502.400, 216.000],
  ["M9", 502.400, 218.000],
  ["M9", 502.400, 220.000],
  ["M9", 502.400, 222.000],
  ["M9", 502.400, 224.000],
  ["M9", 502.400, 226.000],
  ["M9", 542.400, 214.000],
  ["M9", 542.400, 216.000],
  ["M9", 542.400, 218.000],
  ["M9", 542.400, 220.000],
  ["M9", 542.400, 222.000],
  ["M9", 542.400, 224.000],
  ["M9", 542.400, 226.000],
  ["M9", 582.400, 214.000],
  ["M9", 582.400, 216.000],
  ["M9", 582.400, 218.000],
  ["M9", 582.400, 220.000],
  ["M9", 582.400, 222.000],
  ["M9", 582.400, 224.000],
  ["M9", 582.400, 226.000],
  ["M9", 22.400, 254.000],
  ["M9", 22.400, 256.000],
  ["M9", 22.400, 258.000],
  ["M9", 22.400, 260.000],
  ["M9", 22.400, 262.000],
  ["M9", 22.400, 264.000],
  ["M9", 22.400, 266.000],
  ["M9", 62.400, 254.000],
  ["M9", 62.400, 256.000],
  ["M9", 62.400, 258.000],
  ["M9", 62.400, 260.000],
  ["M9", 62.400, 262.000],
  ["M9", 62.400, 264.000],
  ["M9", 62.400, 266.000],
  ["M9", 102.400, 254.000],
  ["M9", 102.400, 256.000],
  ["M9", 102.400, 258.000],
  ["M9", 102.400, 260.000],
  ["M9", 102.400, 262.000],
  ["M9", 102.400, 264.000],
  ["M9", 102.400, 266.000],
  ["M9", 142.400, 254.000],
  ["M9", 142.400, 256.000],
  ["M9", 142.400, 258.000],
  ["M9", 142.400, 260.000],
  ["M9", 142.400, 262.000],
  ["M9", 142.400, 264.000],
  ["M9", 142.400, 266.000],
  ["M9", 182.400, 254.000],
  ["M9", 182.400, 256.000],
  ["M9", 182.400, 258.000],
  ["M9", 182.400, 260.000],
  ["M9", 182.400, 262.000],
  ["M9", 182.400, 264.000],
  ["M9", 182.400, 266.000],
  ["M9", 222.400, 254.000],
  ["M9", 222.400, 256.000],
  ["M9", 222.400, 258.000],
  ["M9", 222.400, 260.000],
  ["M9", 222.400, 262.000],
  ["M9", 222.400, 264.000],
  ["M9", 222.400, 266.000],
  ["M9", 262.400, 254.000],
  ["M9", 262.400, 256.000],
  ["M9", 262.400, 258.000],
  ["M9", 262.400, 260.000],
  ["M9", 262.400, 262.000],
  ["M9", 262.400, 264.000],
  ["M9", 262.400, 266.000],
  ["M9", 302.400, 254.000],
  ["M9", 302.400, 256.000],
  ["M9", 302.400, 258.000],
  ["M9", 302.400, 260.000],
  ["M9", 302.400, 262.000],
  ["M9", 302.400, 264.000],
  ["M9", 302.400, 266.000],
  ["M9", 342.400, 254.000],
  ["M9", 342.400, 256.000],
  ["M9", 342.400, 258.000],
  ["M9", 342.400, 260.000],
  ["M9", 342.400, 262.000],
  ["M9", 342.400, 264.000],
  ["M9", 342.400, 266.000],
  ["M9", 382.400, 254.000],
  ["M9", 382.400, 256.000],
  ["M9", 382.400, 258.000],
  ["M9", 382.400, 260.000],
  ["M9", 382.400, 262.000],
  ["M9", 382.400, 264.000],
  ["M9", 382.400, 266.000],
  ["M9", 422.400, 254.000],
  ["M9", 422.400, 256.000],
  ["M9", 422.400, 258.000],
  ["M9", 422.400, 260.000],
  ["M9", 422.400, 262.000],
  ["M9", 422.400, 264.000],
  ["M9", 422.400, 266.000],
  ["M9", 462.400, 254.000],
  ["M9", 462.400, 256.000],
  ["M9", 462.400, 258.000],
  ["M9", 462.400, 260.000],
  ["M9", 462.400, 262.000],
  ["M9", 462.400, 264.000],
  ["M9", 462.400, 266.000],
  ["M9", 502.400, 254.000],
  ["M9", 502.400, 256.000],
  ["M9", 502.400, 258.000],
  ["M9", 502.400, 260.000],
  ["M9", 502.400, 262.000],
  ["M9", 502.400, 264.000],
  ["M9", 502.400, 266.000],
  ["M9", 542.400, 254.000],
  ["M9", 542.400, 256.000],
  ["M9", 542.400, 258.000],
  ["M9", 542.400, 260.000],
  ["M9", 542.400, 262.000],
  ["M9", 542.400, 264.000],
  ["M9", 542.400, 266.000],
  ["M9", 582.400, 254.000],
  ["M9", 582.400, 256.000],
  ["M9", 582.400, 258.000],
  ["M9", 582.400, 260.000],
  ["M9", 582.400, 262.000],
  ["M9", 582.400, 264.000],
  ["M9", 582.400, 266.000],
  ["M9", 22.400, 294.000],
  ["M9", 22.400, 296.000],
  ["M9", 22.400, 298.000],
  ["M9", 22.400, 300.000],
  ["M9", 22.400, 302.000],
  ["M9", 22.400, 304.000],
  ["M9", 62.400, 294.000],
  ["M9", 62.400, 296.000],
  ["M9", 62.400, 298.000],
  ["M9", 62.400, 300.000],
  ["M9", 62.400, 302.000],
  ["M9", 62.400, 304.000],
  ["M9", 102.400, 294.000],
  ["M9", 102.400, 296.000],
  ["M9", 102.400, 298.000],
  ["M9", 102.400, 300.000],
  ["M9", 102.400, 302.000],
  ["M9", 102.400, 304.000],
  ["M9", 142.400, 294.000],
  ["M9", 142.400, 296.000],
  ["M9", 142.400, 298.000],
  ["M9", 142.400, 300.000],
  ["M9", 142.400, 302.000],
  ["M9", 142.400, 304.000],
  ["M9", 182.400, 294.000],
  ["M9", 182.400, 296.000],
  ["M9", 182.400, 298.000],
  ["M9", 182.400, 300.000],
  ["M9", 182.400, 302.000],
  ["M9", 182.400, 304.000],
  ["M9", 222.400, 294.000],
  ["M9", 222.400, 296.000],
  ["M9", 222.400, 298.000],
  ["M9", 222.400, 300.000],
  ["M9", 222.400, 302.000],
  ["M9", 222.400, 304.000],
  ["M9", 262.400, 294.000],
  ["M9", 262.400, 296.000],
  ["M9", 262.400, 298.000],
  ["M9", 262.400, 300.000],
  ["M9", 262.400, 302.000],
  ["M9", 262.400, 304.000],
  ["M9", 302.400, 294.000],
  ["M9", 302.400, 296.000],
  ["M9", 302.400, 298.000],
  ["M9", 302.400, 300.000],
  ["M9", 302.400, 302.000],
  ["M9", 302.400, 304.000],
  ["M9", 342.400, 294.000],
  ["M9", 342.400, 296.000],
  ["M9", 342.400, 298.000],
  ["M9", 342.400, 300.000],
  ["M9", 342.400, 302.000],
  ["M9", 342.400, 304.000],
  ["M9", 382.400, 294.000],
  ["M9", 382.400, 296.000],
  ["M9", 382.400, 298.000],
  ["M9", 382.400, 300.000],
  ["M9", 382.400, 302.000],
  ["M9", 382.400, 304.000],
  ["M9", 422.400, 294.000],
  ["M9", 422.400, 296.000],
  ["M9", 422.400, 298.000],
  ["M9", 422.400, 300.000],
  ["M9", 422.400, 302.000],
  ["M9", 422.400, 304.000],
  ["M9", 462.400, 294.000],
  ["M9", 462.400, 296.000],
  ["M9", 462.400, 298.000],
  ["M9", 462.400, 300.000],
  ["M9", 462.400, 302.000],
  ["M9", 462.400, 304.000],
  ["M9", 502.400, 294.000],
  ["M9", 502.400, 296.000],
  ["M9", 502.400, 298.000],
  ["M9", 502.400, 300.000],
  ["M9", 502.400, 302.000],
  ["M9", 502.400, 304.000],
  ["M9", 542.400, 294.000],
  ["M9", 542.400, 296.000],
  ["M9", 542.400, 298.000],
  ["M9", 542.400, 300.000],
  ["M9", 542.400, 302.000],
  ["M9", 542.400, 304.000],
  ["M9", 582.400, 294.000],
  ["M9", 582.400, 296.000],
  ["M9", 582.400, 298.000],
  ["M9", 582.400, 300.000],
  ["M9", 582.400, 302.000],
  ["M9", 582.400, 304.000],
]
sources.VSS = [
  ["M9", 39.200, 34.000],
  ["M9", 39.200, 36.000],
  ["M9", 39.200, 38.000],
  ["M9", 39.200, 40.000],
  ["M9", 39.200, 42.000],
  ["M9", 39.200, 44.000],
  ["M9", 39.200, 46.000],
  ["M9", 79.200, 34.000],
  ["M9", 79.200, 36.000],
  ["M9", 79.200, 38.000],
  ["M9", 79.200, 40.000],
  ["M9", 79.200, 42.000],
  ["M9", 79.200, 44.000],
  ["M9", 79.200, 46.000],
  ["M9", 119.200, 34.000],
  ["M9", 119.200, 36.000],
  ["M9", 119.200, 38.000],
  ["M9", 119.200, 40.000],
  ["M9", 119.200, 42.000],
  ["M9", 119.200, 44.000],
  ["M9", 119.200, 46.000],
  ["M9", 159.200, 34.000],
  ["M9", 159.200, 36.000],
  ["M9", 159.200, 38.000],
  ["M9", 159.200, 40.000],
  ["M9", 159.200, 42.000],
  ["M9", 159.200, 44.000],
  ["M9", 159.200, 46.000],
  ["M9", 199.200, 34.000],
  ["M9", 199.200, 36.000],
  ["M9", 199.200, 38.000],
  ["M9", 199.200, 40.000],
  ["M9", 199.200, 42.000],
  ["M9", 199.200, 44.000],
  ["M9", 199.200, 46.000],
  ["M9", 239.200, 34.000],
  ["M9", 239.200, 36.000],
  ["M9", 239.200, 38.000],
  ["M9", 239.200, 40.000],
  ["M9", 239.200, 42.000],
  ["M9", 239.200, 44.000],
  ["M9", 239.200, 46.000],
  ["M9", 279.200, 34.000],
  ["M9", 279.200, 36.000],
  ["M9", 279.200, 38.000],
  ["M9", 279.200, 40.000],
  ["M9", 279.200, 42.000],
  ["M9", 279.200, 44.000],
  ["M9", 279.200, 46.000],
  ["M9", 319.200, 34.000],
  ["M9", 319.200, 36.000],
  ["M9", 319.200, 38.000],
  ["M9", 319.200, 40.000],
  ["M9", 319.200, 42.000],
  ["M9", 319.200, 44.000],
  ["M9", 319.200, 46.000],
  ["M9", 359.200, 34.000],
  ["M9", 359.200, 36.000],
  ["M9", 359.200, 38.000],
  ["M9", 359.200, 40.000],
  ["M9", 359.200, 42.000],
  ["M9", 359.200, 44.000],
  ["M9", 359.200, 46.000],
  ["M9", 399.200, 34.000],
  ["M9", 399.200, 36.000],
  ["M9", 399.200, 38.000],
  ["M9", 399.200, 40.000],
  ["M9", 399.200, 42.000],
  ["M9", 399.200, 44.000],
  ["M9", 399.200, 46.000],
  ["M9", 439.200, 34.000],
  ["M9", 439.200, 36.000],
  ["M9", 439.200, 38.000],
  ["M9", 439.200, 40.000],
  ["M9", 439.200, 42.000],
  ["M9", 439.200, 44.000],
  ["M9", 439.200, 46.000],
  ["M9", 479.200, 34.000],
  ["M9", 479.200, 36.000],
  ["M9", 479.200, 38.000],
  ["M9", 479.200, 40.000],
  ["M9", 479.200, 42.000],
  ["M9", 479.200, 44.000],
  ["M9", 479.200, 46.000],
  ["M9", 519.200, 34.000],
  ["M9", 519.200, 36.000],
  ["M9", 519.200, 38.000],
  ["M9", 519.200, 40.000],
  ["M9", 519.200, 42.000],
  ["M9", 519.200, 44.000],
  ["M9", 519.200, 46.000],
  ["M9", 559.200, 34.000],
  ["M9", 559.200, 36.000],
  ["M9", 559.200, 38.000],
  ["M9", 559.200, 40.000],
  ["M9", 559.200, 42.000],
  ["M9", 559.200, 44.000],
  ["M9", 559.200, 46.000],
  ["M9", 599.200, 34.000],
  ["M9", 599.200, 36.000],
  ["M9", 599.200, 38.000],
  ["M9", 599.200, 40.000],
  ["M9", 599.200, 42.000],
  ["M9", 599.200, 44.000],
  ["M9", 599.200, 46.000],
  ["M9", 39.200, 74.000],
  ["M9", 39.200, 76.000],
  ["M9", 39.200, 78.000],
  ["M9", 39.200, 80.000],
  ["M9", 39.200, 82.000],
  ["M9", 39.200, 84.000],
  ["M9", 39.200, 86.000],
  ["M9", 79.200, 74.000],
  ["M9", 79.200, 76.000],
  ["M9", 79.200, 78.000],
  ["M9", 79.200, 80.000],
  ["M9", 79.200, 82.000],
  ["M9", 79.200, 84.000],
  ["M9", 79.200, 86.000],
  ["M9", 119.200, 74.000],
  ["M9", 119.200, 76.000],
  ["M9", 119.200, 78.000],
  ["M9", 119.200, 80.000],
  ["M9", 119.200, 82.000],
  ["M9", 119.200, 84.000],
  ["M9", 119.200, 86.000],
  ["M9", 159.200, 74.000],
  ["M9", 159.200, 76.000],
  ["M9", 159.200, 78.000],
  ["M9", 159.200, 80.000],
  ["M9", 159.200, 82.000],
  ["M9", 159.200, 84.000],
  ["M9", 159.200, 86.000],
  ["M9", 199.200, 74.000],
  ["M9", 199.200, 76.000],
  ["M9", 199.200, 78.000],
  ["M9", 199.200, 80.000],
  ["M9", 199.200, 82.000],
  ["M9", 199.200, 84.000],
  ["M9", 199.200, 86.000],
  ["M9", 239.200, 74.000],
  ["M9", 239.200, 76.000],
  ["M9", 239.200, 78.000],
  ["M9", 239.200, 80.000],
  ["M9", 239.200, 82.000],
  ["M9", 239.200, 84.000],
  ["M9", 239.200, 86.000],
  ["M9", 279.200, 74.000],
  ["M9", 279.200, 76.000],
  ["M9", 279.200, 78.000],
  ["M9", 279.200, 80.000],
  ["M9", 279.200, 82.000],
  ["M9", 279.200, 84.000],
  ["M9", 279.200, 86.000],
  ["M9", 319.200, 74.000],
  ["M9", 319.200, 76.000],
  ["M9", 319.200, 78.000],
  ["M9", 319.200, 80.000],
  ["M9", 319.200, 82.000],
  ["M9", 319.200, 84.000],
  ["M9", 319.200, 86.000],
  ["M9", 359.200, 74.000],
  ["M9", 359.200, 76.000],
  ["M9", 359.200, 78.000],
  ["M9", 359.200, 80.000],
  ["M9", 359.200, 82.000],
  ["M9", 359.200, 84.000],
  ["M9", 359.200, 86.000],
  ["M9", 399.200, 74.000],
  ["M9", 399.200, 76.000],
  ["M9", 399.200, 78.000],
  ["M9", 399.200, 80.000],
  ["M9", 399.200, 82.000],
  ["M9", 399.200, 84.000],
  ["M9", 399.200, 86.000],
  ["M9", 439.200, 74.000],
  ["M9", 439.200, 76.000],
  ["M9", 439.200, 78.000],
  ["M9", 439.200, 80.000],
  ["M9", 439.200, 82.000],
  ["M9", 439.200, 84.000],
  ["M9", 439.200, 86.000],
  ["M9", 479.200, 74.000],
  ["M9", 479.200, 76.000],
  ["M9", 479.200, 78.000],
  ["M9", 479.200, 80.000],
  ["M9", 479.200, 82.000],
  ["M9", 479.200, 84.000],
  ["M9", 479.200, 86.000],
  ["M9", 519.200, 74.000],
  ["M9", 519.200, 76.000],
  ["M9", 519.200, 78.000],
  ["M9", 519.200, 80.000],
  ["M9", 519.200, 82.000],
  ["M9", 519.200, 84.000],
  ["M9", 519.200, 86.000],
  ["M9", 559.200, 74.000],
  ["M9", 559.200, 76.000],
  ["M9", 559.200, 78.000],
  ["M9", 559.200, 80.000],
  ["M9", 559.200, 82.000],
  ["M9", 559.200, 84.000],
  ["M9", 559.200, 86.000],
  ["M9", 599.200, 74.000],
  ["M9", 599.200, 76.000],
  ["M9", 599.200, 78.000],
  ["M9", 599.200, 80.000],
  ["M9", 599.200, 82.000],
  ["M9", 599.200, 84.000],
  ["M9", 599.200, 86.000],
  ["M9", 39.200, 114.000],
  ["M9", 39.200, 116.000],
  ["M9", 39.200, 118.000],
  ["M9", 39.200, 120.000],
  ["M9", 39.200, 122.000],
  ["M9", 39.200, 124.000],
  ["M9", 39.200, 126.000],
  ["M9", 79.200, 114.000],
  ["M9", 79.200, 116.000],
  ["M9", 79.200, 118.000],
  ["M9", 79.200, 120.000],
  ["M9", 79.200, 122.000],
  ["M9", 79.200, 124.000],
  ["M9", 79.200, 126.000],
  ["M9", 119.200, 114.000],
  ["M9", 119.200, 116.000],
  ["M9", 119.200, 118.000],
  ["M9", 119.200, 120.000],
  ["M9", 119.200, 122.000],
  ["M9", 119.200, 124.000],
  ["M9", 119.200, 126.000],
  ["M9", 159.200, 114.000],
  ["M9", 159.200, 116.000],
  ["M9", 159.200, 118.000],
  ["M9", 159.200, 120.000],
  ["M9", 159.200, 122.000],
  ["M9", 159.200, 124.000],
  ["M9", 159.200, 126.000],
  ["M9", 199.200, 114.000],
  ["M9", 199.200, 116.000],
  ["M9", 199.200, 118.000],
  ["M9", 199.200, 120.000],
  ["M9", 199.200, 122.000],
  ["M9", 199.200, 124.000],
  ["M9", 199.200, 126.000],
  ["M9", 239.200, 114.000],
  ["M9", 239.200, 116.000],
  ["M9", 239.200, 118.000],
  ["M9", 239.200, 120.000],
  ["M9", 239.200, 122.000],
  ["M9", 239.200, 124.000],
  ["M9", 239.200, 126.000],
  ["M9", 279.200, 114.000],
  ["M9", 279.200, 116.000],
  ["M9", 279.200, 118.000],
  ["M9", 279.200, 120.000],
  ["M9", 279.200, 122.000],
  ["M9", 279.200, 124.000],
  ["M9", 279.200, 126.000],
  ["M9", 319.200, 114.000],
  ["M9", 319.200, 116.000],
  ["M9", 319.200, 118.000],
  ["M9", 319.200, 120.000],
  ["M9", 319.200, 122.000],
  ["M9", 319.200, 124.000],
  ["M9", 319.200, 126.000],
  ["M9", 359.200, 114.000],
  ["M9", 359.200, 116.000],
  ["M9", 359.200, 118.000],
  ["M9", 359.200, 120.000],
  ["M9", 359.200, 122.000],
  ["M9", 359.200, 124.000],
  ["M9", 359.200, 126.000],
  ["M9", 399.200, 114.000],
  ["M9", 399.200, 116.000],
  ["M9", 399.200, 118.000],
  ["M9", 399.200, 120.000],
  ["M9", 399.200, 122.000],
  ["M9", 399.200, 124.000],
  ["M9", 399.200, 126.000],
  ["M9", 439.200, 114.000],
  ["M9", 439.200, 116.000],
  ["M9", 439.200, 118.000],
  ["M9", 439.200, 120.000],
  ["M9", 439.200, 122.000],
  ["M9", 439.200, 124.000],
  ["M9", 439.200, 126.000],
  ["M9", 479.200, 114.000],
  ["M9", 479.200, 116.000],
  ["M9", 479.200, 118.000],
  ["M9", 479.200, 120.000],
  ["M9", 479.200, 122.000],
  ["M9", 479.200, 124.000],
  ["M9", 479.200, 126.000],
  ["M9", 519.200, 114.000],
  ["M9", 519.200, 116.000],
  ["M9", 519.200, 118.000],
  ["M9", 519.200, 120.000],
  ["M9", 519.200, 122.000],
  ["M9", 519.200, 124.000],
  ["M9", 519.200, 126.000],
  ["M9", 559.200, 114.000],
  ["M9", 559.200, 116.000],
  ["M9", 559.200, 118.000],
  ["M9", 559.200, 120.000],
  ["M9", 559.200, 122.000],
  ["M9", 559.200, 124.000],
  ["M9", 559.200, 126.000],
  ["M9", 599.200, 114.000],
  ["M9", 599.200, 116.000],
  ["M9", 599.200, 118.000],
  ["M9", 599.200, 120.000],
  ["M9", 599.200, 122.000],
  ["M9", 599.200, 124.000],
  ["M9", 599.200, 126.000],
  ["M9", 39.200, 154.000],
  ["M9", 39.200, 156.000],
  ["M9", 39.200, 158.000],
  ["M9", 39.200, 160.000],
  ["M9", 39.200, 162.000],
  ["M9", 39.200, 164.000],
  ["M9", 39.200, 166.000],
  ["M9", 79.200, 154.000],
  ["M9", 79.200, 156.000],
  ["M9", 79.200, 158.000],
  ["M9", 79.200, 160.000],
  ["M9", 79.200, 162.000],
  ["M9", 79.200, 164.000],
  ["M9", 79.200, 166.000],
  ["M9", 119.200, 154.000],
  ["M9", 119.200, 156.000],
  ["M9", 119.200, 158.000],
  ["M9", 119.200, 160.000],
  ["M9", 119.200, 162.000],
  ["M9", 119.200, 164.000],
  ["M9", 119.200, 166.000],
  ["M9", 159.200, 154.000],
  ["M9", 159.200, 156.000],
  ["M9", 159.200, 158.000],
  ["M9", 159.200, 160.000],
  ["M9", 159.200, 162.000],
  ["M9", 159.200, 164.000],
  ["M9", 159.200, 166.000],
  ["M9", 199.200, 154.000],
  ["M9", 199.200, 156.000],
  ["M9", 199.200, 158.000],
  ["M9", 199.200, 160.000],
  ["M9", 199.200, 162.000],
  ["M9", 199.200, 164.000],
  ["M9", 199.200, 166.000],
  ["M9", 239.200, 154.000],
  ["M9", 239.200, 156.000],
  ["M9", 239.200, 158.000],
  ["M9", 239.200, 160.000],
  ["M9", 239.200, 162.000],
  ["M9", 239.200, 164.000],
  ["M9", 239.200, 166.000],
  ["M9", 279.200, 154.000],
  ["M9", 279.200, 156.000],
  ["M9", 279.200, 158.000],
  ["M9", 279.200, 160.000],
  ["M9", 279.200, 162.000],
  ["M9", 279.200, 164.000],
  ["M9", 279.200, 166.000],
  ["M9", 319.200, 154.000],
  ["M9", 319.200, 156.000],
  ["M9", 319.200, 158.000],
  ["M9", 319.200, 160.000],
  ["M9", 319.200, 162.000],
  ["M9", 319.200, 164.000],
  ["M9", 319.200, 166.000],
  ["M9", 359.200, 154.000],
  ["M9", 359.200, 156.000],
  ["M9", 359.200, 158.000],
  ["M9", 359.200, 160.000],
  ["M9", 359.200, 162.000],
  ["M9", 359.200, 164.000],
  ["M9", 359.200, 166.000],
  ["M9", 399.200, 154.000],
  ["M9", 399.200, 156.000],
  ["M9", 399.200, 158.000],
  ["M9", 399.200, 160.000],
  ["M9", 399.200, 162.000],
  ["M9", 399.200, 164.000],
  ["M9", 399.200, 166.000],
  ["M9", 439.200, 154.000],
  ["M9", 439.200, 156.000],
  ["M9", 439.200, 158.000],
  ["M9", 439.200, 160.000],
  ["M9", 439.200, 162.000],
  ["M9", 439.200, 164.000],
  ["M9", 439.200, 166.000],
  ["M9", 479.200, 154.000],
  ["M9", 479.200, 156.000],
  ["M9", 479.200, 158.000],
  ["M9", 479.200, 160.000],
  ["M9", 479.200, 162.000],
  ["M9", 479.200, 164.000],
  ["M9", 479.200, 166.000],
  ["M9", 519.200, 154.000],
  ["M9", 519.200, 156.000],
  ["M9", 519.200, 158.000],
  ["M9", 519.200, 160.000],
  ["M9", 519.200, 162.000],
  ["M9", 519.200, 164.000],
  ["M9", 519.200, 166.000],
  ["M9", 559.200, 154.000],
  ["M9", 559.200, 156.000],
  ["M9", 559.200, 158.000],
  ["M9", 559.200, 160.000],
  ["M9", 559.200, 162.000],
  ["M9", 559.200, 164.000],
  ["M9", 559.200, 166.000],
  ["M9", 599.200, 154.000],
  ["M9", 599.200, 156.000],
  ["M9", 599.200, 158.000],
  ["M9", 599.200, 160.000],
  ["M9", 599.200, 162.000],
  ["M9", 599.200, 164.000],
  ["M9", 599.200, 166.000],
  ["M9", 39.200, 194.000],
  ["M9", 39.200, 196.000],
  ["M9", 39.200, 198.000],
  ["M9", 39.200, 200.000],
  ["M9", 39.200, 202.000],
  ["M9", 39.200, 204.000],
  ["M9", 39.200, 206.000],
  ["M9", 79.200, 194.000],
  ["M9", 79.200, 196.000],
  ["M9", 79.200, 198.000],
  ["M9", 79.200, 200.000],
  ["M9", 79.200, 202.000],
  ["M9", 79.200, 204.000],
  ["M9", 79.200, 206.000],
  ["M9", 119.200, 194.000],
  ["M9", 119.200, 196.000],
  ["M9", 119.200, 198.000],
  ["M9", 119.200, 200.000],
  ["M9", 119.200, 202.000],
  ["M9", 119.200, 204.000],
  ["M9", 119.200, 206.000],
  ["M9", 159.200, 194.000],
  ["M9", 159.200, 196.000],
  ["M9", 159.200, 198.000],
  ["M9", 159.200, 200.000],
  ["M9", 159.200, 202.000],
  ["M9", 159.200, 204.000],
  ["M9", 159.200, 206.000],
  ["M9", 199.200, 194.000],
  ["M9", 199.200, 196.000],
  ["M9", 199.200, 198.000],
  ["M9", 199.200, 200.000],
  ["M9", 199.200, 202.000],
  ["M9", 199.200, 204.000],
  ["M9", 199.200, 206.000],
  ["M9", 239.200, 194.000],
  ["M9", 239.200, 196.000],
  ["M9", 239.200, 198.000],
  ["M9", 239.200, 200.000],
  ["M9", 239.200, 202.000],
  ["M9", 239.200, 204.000],
  ["M9", 239.200, 206.000],
  ["M9", 279.200, 194.000],
  ["M9", 279.200, 196.000],
  ["M9", 279.200, 198.000],
  ["M9", 279.200, 200.000],
  ["M9", 279.200, 202.000],
  ["M9", 279.200, 204.000],
  ["M9", 279.200, 206.000],
  ["M9", 319.200, 194.000],
  ["M9", 319.200, 196.000],
  ["M9", 319.200, 198.000],
  ["M9", 319.200, 200.000],
  ["M9", 319.200, 202.000],
  ["M9", 319.200, 204.000],
  ["M9", 319.200, 206.000],
  ["M9", 359.200, 194.000],
  ["M9", 359.200, 196.000],
  ["M9", 359.200, 198.000],
  ["M9", 359.200, 200.000],
  ["M9", 359.200, 202.000],
  ["M9", 359.200, 204.000],
  ["M9", 359.200, 206.000],
  ["M9", 399.200, 194.000],
  ["M9", 399.200, 196.000],
  ["M9", 399.200, 198.000],
  ["M9", 399.200, 200.000],
  ["M9", 399.200, 202.000],
  ["M9", 399.200, 204.000],
  ["M9", 399.200, 206.000],
  ["M9", 439.200, 194.000],
  ["M9", 439.200, 196.000],
  ["M9", 439.200, 198.000],
  ["M9", 439.200, 200.000],
  ["M9", 439.200, 202.000],
  ["M9", 439.200, 204.000],
  ["M9", 439.200, 206.000],
  ["M9", 479.200, 194.000],
  ["M9", 479.200, 196.000],
  ["M9", 479.200, 198.000],
  ["M9", 479.200, 200.000],
  ["M9", 479.200, 202.000],
  ["M9", 479.200, 204.000],
  ["M9", 479.200, 206.000],
  ["M9", 519.200, 194.000],
  ["M9", 519.200, 196.000],
  ["M9", 519.200, 198.000],
  ["M9", 519.200, 200.000],
  ["M9", 519.200, 202.000],
  ["M9", 519.200, 204.000],
  ["M9", 519.200, 206.000],
  ["M9", 559.200, 194.000],
  ["M9", 559.200, 196.000],
  ["M9", 559.200, 198.000],
  ["M9", 559.200, 200.000],
  ["M9", 559.200, 202.000],
  ["M9", 559.200, 204.000],
  ["M9", 559.200, 206.000],
  ["M9", 599.200, 194.000],
  ["M9", 599.200, 196.000],
  ["M9", 599.200, 198.000],
  ["M9", 599.200, 200.000],
  ["M9", 599.200, 202.000],
  ["M9", 599.200, 204.000],
  ["M9", 599.200, 206.000],
  ["M9", 39.200, 234.000],
  ["M9", 39.200, 236.000],
  ["M9", 39.200, 238.000],
  ["M9", 39.200, 240.000],
  ["M9", 39.200, 242.000],
  ["M9", 39.200, 244.000],
  ["M9", 39.200, 246.000],
  ["M9", 79.200, 234.000],
  ["M9", 79.200, 236.000],
  ["M9", 79.200, 238.000],
  ["M9", 79.200, 240.000],
  ["M9", 79.200, 242.000],
  ["M9", 79.200, 244.000],
  ["M9", 79.200, 246.000],
  ["M9", 119.200, 234.000],
  ["M9", 119.200, 236.000],
  ["M9", 119.200, 238.000],
  ["M9", 119.200, 240.000],
  ["M9", 119.200, 242.000],
  ["M9", 119.200, 244.000],
  ["M9", 119.200, 246.000],
  ["M9", 159.200, 234.000],
  ["M9", 159.200, 236.000],
  ["M9", 159.200, 238.000],
  ["M9", 159.200, 240.000],
  ["M9", 159.200, 242.000],
  ["M9", 159.200, 244.000],
  ["M9", 159.200, 246.000],
  ["M9", 199.200, 234.000],
  ["M9", 199.200, 236.000],
  ["M9", 199.200, 238.000],
  ["M9", 199.200, 240.000],
  ["M9", 199.200, 242.000],
  ["M9", 199.200, 244.000],
  ["M9", 199.200, 246.000],
  ["M9", 239.200, 234.000],
  ["M9", 239.200, 236.000],
  ["M9", 239.200, 238.000],
  ["M9", 239.200, 240.000],
  ["M9", 239.200, 242.000],
  ["M9", 239.200, 244.000],
  ["M9", 239.200, 246.000],
  ["M9", 279.200, 234.000],
  ["M9", 279.200, 236.000],
  ["M9", 279.200, 238.000],
  ["M9", 279.200, 240.000],
  ["M9", 279.200, 242.000],
  ["M9", 279.200, 244.000],
  ["M9", 279.200, 246.000],
  ["M9", 319.200, 234.000],
  ["M9", 319.200, 236.000],
  ["M9", 319.200, 238.000],
  ["M9", 319.200, 240.000],
  ["M9", 319.200, 242.000],
  ["M9", 319.200, 244.000],
  ["M9", 319.200, 246.000],
  ["M9", 359.200, 234.000],
  ["M9", 359.200, 236.000],
  ["M9", 359.200, 238.000],
  ["M9", 359.200, 240.000],
  ["M9", 359.200, 242.000],
  ["M9", 359.200, 244.000],
  ["M9", 359.200, 246.000],
  ["M9", 399.200, 234.000],
  ["M9", 399.200, 236.000],
  ["M9", 399.200, 238.000],
  ["M9", 399.200, 240.000],
  ["M9", 399.200, 242.000],
  ["M9", 399.200, 244.000],
  ["M9", 399.200, 246.000],
  ["M9", 439.200, 234.000],
  ["M9", 439.200, 236.000],
  ["M9", 439.200, 238.000],
  ["M9", 439.200, 240.000],
  ["M9", 439.200, 242.000],
  ["M9", 439.200, 244.000],
  ["M9", 439.200, 246.000],
  ["M9", 479.200, 234.000],
  ["M9", 479.200, 236.000],
  ["M9", 479.200, 238.000],
  ["M9", 479.200, 240.000],
  ["M9", 479.200, 242.000],
  ["M9", 479.200, 244.000],
  ["M9", 479.200, 246.000],
  ["M9", 519.200, 234.000],
  ["M9", 519.200, 236.000],
  ["M9", 519.200, 238.000],
  ["M9", 519.200, 240.000],
  ["M9", 519.200, 242.000],
  ["M9", 519.200, 244.000],
  ["M9", 519.200, 246.000],
  ["M9", 559.200, 234.000],
  ["M9", 559.200, 236.000],
  ["M9", 559.200, 238.000],
  ["M9", 559.200, 240.000],
  ["M9", 559.200, 242.000],
  ["M9", 559.200, 244.000],
  ["M9", 559.200, 246.000],
  ["M9", 599.200, 234.000],
  ["M9", 599.200, 236.000],
  ["M9", 599.200, 238.000],
  ["M9", 599.200, 240.000],
  ["M9", 599.200, 242.000],
  ["M9", 599.200, 244.000],
  ["M9", 599.200, 246.000],
  ["M9", 39.200, 274.000],
  ["M9", 39.200, 276.000],
  ["M9", 39.200, 278.000],
  ["M9", 39.200, 280.000],
  ["M9", 39.200, 282.000],
  ["M9", 39.200, 284.000],
  ["M9", 39.200, 286.000],
  ["M9", 79.200, 274.000],
  ["M9", 79.200, 276.000],
  ["M9", 79.200, 278.000],
  ["M9", 79.200, 280.000],
  ["M9", 79.200, 282.000],
  ["M9", 79.200, 284.000],
  ["M9", 79.200, 286.000],
  ["M9", 119.200, 274.000],
  ["M9", 119.200, 276.000],
  ["M9", 119.200, 278.000],
  ["M9", 119.200, 280.000],
  ["M9", 119.200, 282.000],
  ["M9", 119.200, 284.000],
  ["M9", 119.200, 286.000],
  ["M9", 159.200, 274.000],
  ["M9", 159.200, 276.000],
  ["M9", 159.200, 278.000],
  ["M9", 159.200, 280.000],
  ["M9", 159.200, 282.000],
  ["M9", 159.200, 284.000],
  ["M9", 159.200, 286.000],
  ["M9", 199.200, 274.000],
  ["M9", 199.200, 276.000],
  ["M9", 199.200, 278.000],
  ["M9", 199.200, 280.000],
  ["M9", 199.200, 282.000],
  ["M9", 199.200, 284.000],
  ["M9", 199.200, 286.000],
  ["M9", 239.200, 274.000],
  ["M9", 239.200, 276.000],
  ["M9", 239.200, 278.000],
  ["M9", 239.200, 280.000],
  ["M9", 239.200, 282.000],
  ["M9", 239.200, 284.000],
  ["M9", 239.200, 286.000],
  ["M9", 279.200, 274.000],
  ["M9", 279.200, 276.000],
  ["M9", 279.200, 278.000],
  ["M9", 279.200, 280.000],
  ["M9", 279.200, 282.000],
  ["M9", 279.200, 284.000],
  ["M9", 279.200, 286.000],
  ["M9", 319.200, 274.000],
  ["M9", 319.200, 276.000],
  ["M9", 319.200, 278.000],
  ["M9", 319.200, 280.000],
  ["M9", 319.200, 282.000],
  ["M9", 319.200, 284.000],
  ["M9", 319.200, 286.000],
  ["M9", 359.200, 274.000],
  ["M9", 359.200, 276.000],
  ["M9", 359.200, 278.000],
  ["M9", 359.200, 280.000],
  ["M9", 359.200, 282.000],
  ["M9", 359.200, 284.000],
  ["M9", 359.200, 286.000],
  ["M9", 399.200, 274.000],
  ["M9", 399.200, 276.000],
  ["M9", 399.200, 278.000],
  ["M9", 399.200, 280.000],
  ["M9", 399.200, 282.000],
  ["M9", 399.200, 284.000],
  ["M9", 399.200, 286.000],
  ["M9", 439.200, 274.000],
  ["M9", 439.200, 276.000],
  ["M9", 439.200, 278.000],
  ["M9", 439.200, 280.000],
  ["M9", 439.200, 282.000],
  ["M9", 439.200, 284.000],
  ["M9", 439.200, 286.000],
  ["M9", 479.200, 274.000],
  ["M9", 479.200, 276.000],
  ["M9", 479.200, 278.000],
  ["M9", 479.200, 280.000],
  ["M9", 479.200, 282.000],
  ["M9", 479.200, 284.000],
  ["M9", 479.200, 286.000],
  ["M9", 519.200, 274.000],
  ["M9", 519.200, 276.000],
  ["M9", 519.200, 278.000],
  ["M9", 519.200, 280.000],
  ["M9", 519.200, 282.000],
  ["M9", 519.200, 284.000],
  ["M9", 519.200, 286.000],
  ["M9", 559.200, 274.000],
  ["M9", 559.200, 276.000],
  ["M9", 559.200, 278.000],
  ["M9", 559.200, 280.000],
  ["M9", 559.200, 282.000],
  ["M9", 559.200, 284.000],
  ["M9", 559.200, 286.000],
  ["M9", 599.200, 274.000],
  ["M9", 599.200, 276.000],
  ["M9", 599.200, 278.000],
  ["M9", 599.200, 280.000],
  ["M9", 599.200, 282.000],
  ["M9", 599.200, 284.000],
  ["M9", 599.200, 286.000],
]

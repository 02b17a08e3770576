# bump feed points written by the top's power grid stage
[power]
sources.VDD = [["M9", 19.280, 7.000], ["M9", 19.280, 12.000], ["M9", 19.280, 17.000], ["M9", 19.280, 57.000], ["M9", 19.280, 62.000], ["M9", 19.280, 67.000], ["M9", 19.280, 107.000], ["M9", 19.280, 112.000], ["M9", 19.280, 117.000], ["M9", 19.280, 157.000], ["M9", 19.280, 162.000], ["M9", 19.280, 167.000], ["M9", 19.280, 207.000], ["M9", 19.280, 212.000], ["M9", 19.280, 217.000], ["M9", 40.880, 32.000], ["M9", 40.880, 37.000], ["M9", 40.880, 42.000], ["M9", 51.680, 32.000], ["M9", 51.680, 37.000], ["M9", 51.680, 42.000], ["M9", 40.880, 82.000], ["M9", 40.880, 87.000], ["M9", 40.880, 92.000], ["M9", 51.680, 82.000], ["M9", 51.680, 87.000], ["M9", 51.680, 92.000], ["M9", 40.880, 132.000], ["M9", 40.880, 137.000], ["M9", 40.880, 142.000], ["M9", 51.680, 132.000], ["M9", 51.680, 137.000], ["M9", 51.680, 142.000], ["M9", 40.880, 182.000], ["M9", 40.880, 187.000], ["M9", 40.880, 192.000], ["M9", 51.680, 182.000], ["M9", 51.680, 187.000], ["M9", 51.680, 192.000], ["M9", 62.480, 7.000], ["M9", 62.480, 12.000], ["M9", 62.480, 17.000], ["M9", 73.280, 7.000], ["M9", 73.280, 12.000], ["M9", 73.280, 17.000], ["M9", 62.480, 57.000], ["M9", 62.480, 62.000], ["M9", 62.480, 67.000], ["M9", 73.280, 57.000], ["M9", 73.280, 62.000], ["M9", 73.280, 67.000], ["M9", 62.480, 107.000], ["M9", 62.480, 112.000], ["M9", 62.480, 117.000], ["M9", 73.280, 107.000], ["M9", 73.280, 112.000], ["M9", 73.280, 117.000], ["M9", 62.480, 157.000], ["M9", 62.480, 162.000], ["M9", 62.480, 167.000], ["M9", 73.280, 157.000], ["M9", 73.280, 162.000], ["M9", 73.280, 167.000], ["M9", 62.480, 207.000], ["M9", 62.480, 212.000], ["M9", 62.480, 217.000], ["M9", 73.280, 207.000], ["M9", 73.280, 212.000], ["M9", 73.280, 217.000], ["M9", 94.880, 32.000], ["M9", 94.880, 37.000], ["M9", 94.880, 42.000], ["M9", 94.880, 82.000], ["M9", 94.880, 87.000], ["M9", 94.880, 92.000], ["M9", 94.880, 132.000], ["M9", 94.880, 137.000], ["M9", 94.880, 142.000], ["M9", 94.880, 182.000], ["M9", 94.880, 187.000], ["M9", 94.880, 192.000], ["M9", 116.480, 7.000], ["M9", 116.480, 12.000], ["M9", 116.480, 17.000], ["M9", 127.280, 7.000], ["M9", 127.280, 12.000], ["M9", 127.280, 17.000], ["M9", 116.480, 57.000], ["M9", 116.480, 62.000], ["M9", 116.480, 67.000], ["M9", 127.280, 57.000], ["M9", 127.280, 62.000], ["M9", 127.280, 67.000], ["M9", 116.480, 107.000], ["M9", 116.480, 112.000], ["M9", 116.480, 117.000], ["M9", 127.280, 107.000], ["M9", 127.280, 112.000], ["M9", 127.280, 117.000], ["M9", 116.480, 157.000], ["M9", 116.480, 162.000], ["M9", 116.480, 167.000], ["M9", 127.280, 157.000], ["M9", 127.280, 162.000], ["M9", 127.280, 167.000], ["M9", 116.480, 207.000], ["M9", 116.480, 212.000], ["M9", 116.480, 217.000], ["M9", 127.280, 207.000], ["M9", 127.280, 212.000], ["M9", 127.280, 217.000], ["M9", 138.080, 32.000], ["M9", 138.080, 37.000], ["M9", 138.080, 42.000], ["M9", 148.880, 32.000], ["M9", 148.880, 37.000], ["M9", 148.880, 42.000], ["M9", 138.080, 82.000], ["M9", 138.080, 87.000], ["M9", 138.080, 92.000], ["M9", 148.880, 82.000], ["M9", 148.880, 87.000], ["M9", 148.880, 92.000], ["M9", 138.080, 132.000], ["M9", 138.080, 137.000], ["M9", 138.080, 142.000], ["M9", 148.880, 132.000], ["M9", 148.880, 137.000], ["M9", 148.880, 142.000], ["M9", 138.080, 182.000], ["M9", 138.080, 187.000], ["M9", 138.080, 192.000], ["M9", 148.880, 182.000], ["M9", 148.880, 187.000], ["M9", 148.880, 192.000], ["M9", 170.480, 7.000], ["M9", 170.480, 12.000], ["M9", 170.480, 17.000], ["M9", 170.480, 57.000], ["M9", 170.480, 62.000], ["M9", 170.480, 67.000], ["M9", 170.480, 107.000], ["M9", 170.480, 112.000], ["M9", 170.480, 117.000], ["M9", 170.480, 157.000], ["M9", 170.480, 162.000], ["M9", 170.480, 167.000], ["M9", 170.480, 207.000], ["M9", 170.480, 212.000], ["M9", 170.480, 217.000], ["M9", 192.080, 32.000], ["M9", 192.080, 37.000], ["M9", 192.080, 42.000], ["M9", 202.880, 32.000], ["M9", 202.880, 37.000], ["M9", 202.880, 42.000], ["M9", 192.080, 82.000], ["M9", 192.080, 87.000], ["M9", 192.080, 92.000], ["M9", 202.880, 82.000], ["M9", 202.880, 87.000], ["M9", 202.880, 92.000], ["M9", 192.080, 132.000], ["M9", 192.080, 137.000], ["M9", 192.080, 142.000], ["M9", 202.880, 132.000], ["M9", 202.880, 137.000], ["M9", 202.880, 142.000], ["M9", 192.080, 182.000], ["M9", 192.080, 187.000], ["M9", 192.080, 192.000], ["M9", 202.880, 182.000], ["M9", 202.880, 187.000], ["M9", 202.880, 192.000], ["M9", 213.680, 7.000], ["M9", 213.680, 12.000], ["M9", 213.680, 17.000], ["M9", 224.480, 7.000], ["M9", 224.480, 12.000], ["M9", 224.480, 17.000], ["M9", 213.680, 57.000], ["M9", 213.680, 62.000], ["M9", 213.680, 67.000], ["M9", 224.480, 57.000], ["M9", 224.480, 62.000], ["M9", 224.480, 67.000], ["M9", 213.680, 107.000], ["M9", 213.680, 112.000], ["M9", 213.680, 117.000], ["M9", 224.480, 107.000], ["M9", 224.480, 112.000], ["M9", 224.480, 117.000], ["M9", 213.680, 157.000], ["M9", 213.680, 162.000], ["M9", 213.680, 167.000], ["M9", 224.480, 157.000], ["M9", 224.480, 162.000], ["M9", 224.480, 167.000], ["M9", 213.680, 207.000], ["M9", 213.680, 212.000], ["M9", 213.680, 217.000], ["M9", 224.480, 207.000], ["M9", 224.480, 212.000], ["M9", 224.480, 217.000], ["M9", 246.080, 32.000], ["M9", 246.080, 37.000], ["M9", 246.080, 42.000], ["M9", 246.080, 82.000], ["M9", 246.080, 87.000], ["M9", 246.080, 92.000], ["M9", 246.080, 132.000], ["M9", 246.080, 137.000], ["M9", 246.080, 142.000], ["M9", 246.080, 182.000], ["M9", 246.080, 187.000], ["M9", 246.080, 192.000], ["M9", 267.680, 7.000], ["M9", 267.680, 12.000], ["M9", 267.680, 17.000], ["M9", 267.680, 57.000], ["M9", 267.680, 62.000], ["M9", 267.680, 67.000], ["M9", 267.680, 107.000], ["M9", 267.680, 112.000], ["M9", 267.680, 117.000], ["M9", 267.680, 157.000], ["M9", 267.680, 162.000], ["M9", 267.680, 167.000], ["M9", 267.680, 207.000], ["M9", 267.680, 212.000], ["M9", 267.680, 217.000]]
sources.VSS = [["M9", 13.880, 32.000], ["M9", 13.880, 37.000], ["M9", 13.880, 42.000], ["M9", 24.680, 32.000], ["M9", 24.680, 37.000], ["M9", 24.680, 42.000], ["M9", 13.880, 82.000], ["M9", 13.880, 87.000], ["M9", 13.880, 92.000], ["M9", 24.680, 82.000], ["M9", 24.680, 87.000], ["M9", 24.680, 92.000], ["M9", 13.880, 132.000], ["M9", 13.880, 137.000], ["M9", 13.880, 142.000], ["M9", 24.680, 132.000], ["M9", 24.680, 137.000], ["M9", 24.680, 142.000], ["M9", 13.880, 182.000], ["M9", 13.880, 187.000], ["M9", 13.880, 192.000], ["M9", 24.680, 182.000], ["M9", 24.680, 187.000], ["M9", 24.680, 192.000], ["M9", 46.280, 7.000], ["M9", 46.280, 12.000], ["M9", 46.280, 17.000], ["M9", 46.280, 57.000], ["M9", 46.280, 62.000], ["M9", 46.280, 67.000], ["M9", 46.280, 107.000], ["M9", 46.280, 112.000], ["M9", 46.280, 117.000], ["M9", 46.280, 157.000], ["M9", 46.280, 162.000], ["M9", 46.280, 167.000], ["M9", 46.280, 207.000], ["M9", 46.280, 212.000], ["M9", 46.280, 217.000], ["M9", 67.880, 32.000], ["M9", 67.880, 37.000], ["M9", 67.880, 42.000], ["M9", 67.880, 82.000], ["M9", 67.880, 87.000], ["M9", 67.880, 92.000], ["M9", 67.880, 132.000], ["M9", 67.880, 137.000], ["M9", 67.880, 142.000], ["M9", 67.880, 182.000], ["M9", 67.880, 187.000], ["M9", 67.880, 192.000], ["M9", 89.480, 7.000], ["M9", 89.480, 12.000], ["M9", 89.480, 17.000], ["M9", 100.280, 7.000], ["M9", 100.280, 12.000], ["M9", 100.280, 17.000], ["M9", 89.480, 57.000], ["M9", 89.480, 62.000], ["M9", 89.480, 67.000], ["M9", 100.280, 57.000], ["M9", 100.280, 62.000], ["M9", 100.280, 67.000], ["M9", 89.480, 107.000], ["M9", 89.480, 112.000], ["M9", 89.480, 117.000], ["M9", 100.280, 107.000], ["M9", 100.280, 112.000], ["M9", 100.280, 117.000], ["M9", 89.480, 157.000], ["M9", 89.480, 162.000], ["M9", 89.480, 167.000], ["M9", 100.280, 157.000], ["M9", 100.280, 162.000], ["M9", 100.280, 167.000], ["M9", 89.480, 207.000], ["M9", 89.480, 212.000], ["M9", 89.480, 217.000], ["M9", 100.280, 207.000], ["M9", 100.280, 212.000], ["M9", 100.280, 217.000], ["M9", 121.880, 32.000], ["M9", 121.880, 37.000], ["M9", 121.880, 42.000], ["M9", 121.880, 82.000], ["M9", 121.880, 87.000], ["M9", 121.880, 92.000], ["M9", 121.880, 132.000], ["M9", 121.880, 137.000], ["M9", 121.880, 142.000], ["M9", 121.880, 182.000], ["M9", 121.880, 187.000], ["M9", 121.880, 192.000], ["M9", 143.480, 7.000], ["M9", 143.480, 12.000], ["M9", 143.480, 17.000], ["M9", 143.480, 57.000], ["M9", 143.480, 62.000], ["M9", 143.480, 67.000], ["M9", 143.480, 107.000], ["M9", 143.480, 112.000], ["M9", 143.480, 117.000], ["M9", 143.480, 157.000], ["M9", 143.480, 162.000], ["M9", 143.480, 167.000], ["M9", 143.480, 207.000], ["M9", 143.480, 212.000], ["M9", 143.480, 217.000], ["M9", 165.080, 32.000], ["M9", 165.080, 37.000], ["M9", 165.080, 42.000], ["M9", 175.880, 32.000], ["M9", 175.880, 37.000], ["M9", 175.880, 42.000], ["M9", 165.080, 82.000], ["M9", 165.080, 87.000], ["M9", 165.080, 92.000], ["M9", 175.880, 82.000], ["M9", 175.880, 87.000], ["M9", 175.880, 92.000], ["M9", 165.080, 132.000], ["M9", 165.080, 137.000], ["M9", 165.080, 142.000], ["M9", 175.880, 132.000], ["M9", 175.880, 137.000], ["M9", 175.880, 142.000], ["M9", 165.080, 182.000], ["M9", 165.080, 187.000], ["M9", 165.080, 192.000], ["M9", 175.880, 182.000], ["M9", 175.880, 187.000], ["M9", 175.880, 192.000], ["M9", 197.480, 7.000], ["M9", 197.480, 12.000], ["M9", 197.480, 17.000], ["M9", 197.480, 57.000], ["M9", 197.480, 62.000], ["M9", 197.480, 67.000], ["M9", 197.480, 107.000], ["M9", 197.480, 112.000], ["M9", 197.480, 117.000], ["M9", 197.480, 157.000], ["M9", 197.480, 162.000], ["M9", 197.480, 167.000], ["M9", 197.480, 207.000], ["M9", 197.480, 212.000], ["M9", 197.480, 217.000], ["M9", 219.080, 32.000], ["M9", 219.080, 37.000], ["M9", 219.080, 42.000], ["M9", 219.080, 82.000], ["M9", 219.080, 87.000], ["M9", 219.080, 92.000], ["M9", 219.080, 132.000], ["M9", 219.080, 137.000], ["M9", 219.080, 142.000], ["M9", 219.080, 182.000], ["M9", 219.080, 187.000], ["M9", 219.080, 192.000], ["M9", 240.680, 7.000], ["M9", 240.680, 12.000], ["M9", 240.680, 17.000], ["M9", 251.480, 7.000], ["M9", 251.480, 12.000], ["M9", 251.480, 17.000], ["M9", 240.680, 57.000], ["M9", 240.680, 62.000], ["M9", 240.680, 67.000], ["M9", 251.480, 57.000], ["M9", 251.480, 62.000], ["M9", 251.480, 67.000], ["M9", 240.680, 107.000], ["M9", 240.680, 112.000], ["M9", 240.680, 117.000], ["M9", 251.480, 107.000], ["M9", 251.480, 112.000], ["M9", 251.480, 117.000], ["M9", 240.680, 157.000], ["M9", 240.680, 162.000], ["M9", 240.680, 167.000], ["M9", 251.480, 157.000], ["M9", 251.480, 162.000], ["M9", 251.480, 167.000], ["M9", 240.680, 207.000], ["M9", 240.680, 212.000], ["M9", 240.680, 217.000], ["M9", 251.480, 207.000], ["M9", 251.480, 212.000], ["M9", 251.480, 217.000], ["M9", 262.280, 32.000], ["M9", 262.280, 37.000], ["M9", 262.280, 42.000], ["M9", 273.080, 32.000], ["M9", 273.080, 37.000], ["M9", 273.080, 42.000], ["M9", 262.280, 82.000], ["M9", 262.280, 87.000], ["M9", 262.280, 92.000], ["M9", 273.080, 82.000], ["M9", 273.080, 87.000], ["M9", 273.080, 92.000], ["M9", 262.280, 132.000], ["M9", 262.280, 137.000], ["M9", 262.280, 142.000], ["M9", 273.080, 132.000], ["M9", 273.080, 137.000], ["M9", 273.080, 142.000], ["M9", 262.280, 182.000], ["M9", 262.280, 187.000], ["M9", 262.280, 192.000], ["M9", 273.080, 182.000], ["M9", 273.080, 187.000], ["M9", 273.080, 192.000]]

# bump feed points written by the top's power grid stage
[power]
sources.VDD = [["M9", 19.280, 4.000], ["M9", 19.280, 9.000], ["M9", 19.280, 14.000], ["M9", 19.280, 54.000], ["M9", 19.280, 59.000], ["M9", 19.280, 64.000], ["M9", 19.280, 104.000], ["M9", 19.280, 109.000], ["M9", 19.280, 114.000], ["M9", 19.280, 154.000], ["M9", 19.280, 159.000], ["M9", 19.280, 164.000], ["M9", 19.280, 204.000], ["M9", 19.280, 209.000], ["M9", 19.280, 214.000], ["M9", 40.880, 29.000], ["M9", 40.880, 34.000], ["M9", 40.880, 39.000], ["M9", 51.680, 29.000], ["M9", 51.680, 34.000], ["M9", 51.680, 39.000], ["M9", 40.880, 79.000], ["M9", 40.880, 84.000], ["M9", 40.880, 89.000], ["M9", 51.680, 79.000], ["M9", 51.680, 84.000], ["M9", 51.680, 89.000], ["M9", 40.880, 129.000], ["M9", 40.880, 134.000], ["M9", 40.880, 139.000], ["M9", 51.680, 129.000], ["M9", 51.680, 134.000], ["M9", 51.680, 139.000], ["M9", 40.880, 179.000], ["M9", 40.880, 184.000], ["M9", 40.880, 189.000], ["M9", 51.680, 179.000], ["M9", 51.680, 184.000], ["M9", 51.680, 189.000], ["M9", 62.480, 4.000], ["M9", 62.480, 9.000], ["M9", 62.480, 14.000], ["M9", 73.280, 4.000], ["M9", 73.280, 9.000], ["M9", 73.280, 14.000], ["M9", 62.480, 54.000], ["M9", 62.480, 59.000], ["M9", 62.480, 64.000], ["M9", 73.280, 54.000], ["M9", 73.280, 59.000], ["M9", 73.280, 64.000], ["M9", 62.480, 104.000], ["M9", 62.480, 109.000], ["M9", 62.480, 114.000], ["M9", 73.280, 104.000], ["M9", 73.280, 109.000], ["M9", 73.280, 114.000], ["M9", 62.480, 154.000], ["M9", 62.480, 159.000], ["M9", 62.480, 164.000], ["M9", 73.280, 154.000], ["M9", 73.280, 159.000], ["M9", 73.280, 164.000], ["M9", 62.480, 204.000], ["M9", 62.480, 209.000], ["M9", 62.480, 214.000], ["M9", 73.280, 204.000], ["M9", 73.280, 209.000], ["M9", 73.280, 214.000], ["M9", 94.880, 29.000], ["M9", 94.880, 34.000], ["M9", 94.880, 39.000], ["M9", 94.880, 79.000], ["M9", 94.880, 84.000], ["M9", 94.880, 89.000], ["M9", 94.880, 129.000], ["M9", 94.880, 134.000], ["M9", 94.880, 139.000], ["M9", 94.880, 179.000], ["M9", 94.880, 184.000], ["M9", 94.880, 189.000], ["M9", 116.480, 4.000], ["M9", 116.480, 9.000], ["M9", 116.480, 14.000], ["M9", 127.280, 4.000], ["M9", 127.280, 9.000], ["M9", 127.280, 14.000], ["M9", 116.480, 54.000], ["M9", 116.480, 59.000], ["M9", 116.480, 64.000], ["M9", 127.280, 54.000], ["M9", 127.280, 59.000], ["M9", 127.280, 64.000], ["M9", 116.480, 104.000], ["M9", 116.480, 109.000], ["M9", 116.480, 114.000], ["M9", 127.280, 104.000], ["M9", 127.280, 109.000], ["M9", 127.280, 114.000], ["M9", 116.480, 154.000], ["M9", 116.480, 159.000], ["M9", 116.480, 164.000], ["M9", 127.280, 154.000], ["M9", 127.280, 159.000], ["M9", 127.280, 164.000], ["M9", 116.480, 204.000], ["M9", 116.480, 209.000], ["M9", 116.480, 214.000], ["M9", 127.280, 204.000], ["M9", 127.280, 209.000], ["M9", 127.280, 214.000], ["M9", 138.080, 29.000], ["M9", 138.080, 34.000], ["M9", 138.080, 39.000], ["M9", 148.880, 29.000], ["M9", 148.880, 34.000], ["M9", 148.880, 39.000], ["M9", 138.080, 79.000], ["M9", 138.080, 84.000], ["M9", 138.080, 89.000], ["M9", 148.880, 79.000], ["M9", 148.880, 84.000], ["M9", 148.880, 89.000], ["M9", 138.080, 129.000], ["M9", 138.080, 134.000], ["M9", 138.080, 139.000], ["M9", 148.880, 129.000], ["M9", 148.880, 134.000], ["M9", 148.880, 139.000], ["M9", 138.080, 179.000], ["M9", 138.080, 184.000], ["M9", 138.080, 189.000], ["M9", 148.880, 179.000], ["M9", 148.880, 184.000], ["M9", 148.880, 189.000], ["M9", 170.480, 4.000], ["M9", 170.480, 9.000], ["M9", 170.480, 14.000], ["M9", 170.480, 54.000], ["M9", 170.480, 59.000], ["M9", 170.480, 64.000], ["M9", 170.480, 104.000], ["M9", 170.480, 109.000], ["M9", 170.480, 114.000], ["M9", 170.480, 154.000], ["M9", 170.480, 159.000], ["M9", 170.480, 164.000], ["M9", 170.480, 204.000], ["M9", 170.480, 209.000], ["M9", 170.480, 214.000], ["M9", 192.080, 29.000], ["M9", 192.080, 34.000], ["M9", 192.080, 39.000], ["M9", 202.880, 29.000], ["M9", 202.880, 34.000], ["M9", 202.880, 39.000], ["M9", 192.080, 79.000], ["M9", 192.080, 84.000], ["M9", 192.080, 89.000], ["M9", 202.880, 79.000], ["M9", 202.880, 84.000], ["M9", 202.880, 89.000], ["M9", 192.080, 129.000], ["M9", 192.080, 134.000], ["M9", 192.080, 139.000], ["M9", 202.880, 129.000], ["M9", 202.880, 134.000], ["M9", 202.880, 139.000], ["M9", 192.080, 179.000], ["M9", 192.080, 184.000], ["M9", 192.080, 189.000], ["M9", 202.880, 179.000], ["M9", 202.880, 184.000], ["M9", 202.880, 189.000], ["M9", 213.680, 4.000], ["M9", 213.680, 9.000], ["M9", 213.680, 14.000], ["M9", 224.480, 4.000], ["M9", 224.480, 9.000], ["M9", 224.480, 14.000], ["M9", 213.680, 54.000], ["M9", 213.680, 59.000], ["M9", 213.680, 64.000], ["M9", 224.480, 54.000], ["M9", 224.480, 59.000], ["M9", 224.480, 64.000], ["M9", 213.680, 104.000], ["M9", 213.680, 109.000], ["M9", 213.680, 114.000], ["M9", 224.480, 104.000], ["M9", 224.480, 109.000], ["M9", 224.480, 114.000], ["M9", 213.680, 154.000], ["M9", 213.680, 159.000], ["M9", 213.680, 164.000], ["M9", 224.480, 154.000], ["M9", 224.480, 159.000], ["M9", 224.480, 164.000], ["M9", 213.680, 204.000], ["M9", 213.680, 209.000], ["M9", 213.680, 214.000], ["M9", 224.480, 204.000], ["M9", 224.480, 209.000], ["M9", 224.480, 214.000], ["M9", 246.080, 29.000], ["M9", 246.080, 34.000], ["M9", 246.080, 39.000], ["M9", 246.080, 79.000], ["M9", 246.080, 84.000], ["M9", 246.080, 89.000], ["M9", 246.080, 129.000], ["M9", 246.080, 134.000], ["M9", 246.080, 139.000], ["M9", 246.080, 179.000], ["M9", 246.080, 184.000], ["M9", 246.080, 189.000], ["M9", 267.680, 4.000], ["M9", 267.680, 9.000], ["M9", 267.680, 14.000], ["M9", 267.680, 54.000], ["M9", 267.680, 59.000], ["M9", 267.680, 64.000], ["M9", 267.680, 104.000], ["M9", 267.680, 109.000], ["M9", 267.680, 114.000], ["M9", 267.680, 154.000], ["M9", 267.680, 159.000], ["M9", 267.680, 164.000], ["M9", 267.680, 204.000], ["M9", 267.680, 209.000], ["M9", 267.680, 214.000]]
sources.VSS = [["M9", 13.880, 29.000], ["M9", 13.880, 34.000], ["M9", 13.880, 39.000], ["M9", 24.680, 29.000], ["M9", 24.680, 34.000], ["M9", 24.680, 39.000], ["M9", 13.880, 79.000], ["M9", 13.880, 84.000], ["M9", 13.880, 89.000], ["M9", 24.680, 79.000], ["M9", 24.680, 84.000], ["M9", 24.680, 89.000], ["M9", 13.880, 129.000], ["M9", 13.880, 134.000], ["M9", 13.880, 139.000], ["M9", 24.680, 129.000], ["M9", 24.680, 134.000], ["M9", 24.680, 139.000], ["M9", 13.880, 179.000], ["M9", 13.880, 184.000], ["M9", 13.880, 189.000], ["M9", 24.680, 179.000], ["M9", 24.680, 184.000], ["M9", 24.680, 189.000], ["M9", 46.280, 4.000], ["M9", 46.280, 9.000], ["M9", 46.280, 14.000], ["M9", 46.280, 54.000], ["M9", 46.280, 59.000], ["M9", 46.280, 64.000], ["M9", 46.280, 104.000], ["M9", 46.280, 109.000], ["M9", 46.280, 114.000], ["M9", 46.280, 154.000], ["M9", 46.280, 159.000], ["M9", 46.280, 164.000], ["M9", 46.280, 204.000], ["M9", 46.280, 209.000], ["M9", 46.280, 214.000], ["M9", 67.880, 29.000], ["M9", 67.880, 34.000], ["M9", 67.880, 39.000], ["M9", 67.880, 79.000], ["M9", 67.880, 84.000], ["M9", 67.880, 89.000], ["M9", 67.880, 129.000], ["M9", 67.880, 134.000], ["M9", 67.880, 139.000], ["M9", 67.880, 179.000], ["M9", 67.880, 184.000], ["M9", 67.880, 189.000], ["M9", 89.480, 4.000], ["M9", 89.480, 9.000], ["M9", 89.480, 14.000], ["M9", 100.280, 4.000], ["M9", 100.280, 9.000], ["M9", 100.280, 14.000], ["M9", 89.480, 54.000], ["M9", 89.480, 59.000], ["M9", 89.480, 64.000], ["M9", 100.280, 54.000], ["M9", 100.280, 59.000], ["M9", 100.280, 64.000], ["M9", 89.480, 104.000], ["M9", 89.480, 109.000], ["M9", 89.480, 114.000], ["M9", 100.280, 104.000], ["M9", 100.280, 109.000], ["M9", 100.280, 114.000], ["M9", 89.480, 154.000], ["M9", 89.480, 159.000], ["M9", 89.480, 164.000], ["M9", 100.280, 154.000], ["M9", 100.280, 159.000], ["M9", 100.280, 164.000], ["M9", 89.480, 204.000], ["M9", 89.480, 209.000], ["M9", 89.480, 214.000], ["M9", 100.280, 204.000], ["M9", 100.280, 209.000], ["M9", 100.280, 214.000], ["M9", 121.880, 29.000], ["M9", 121.880, 34.000], ["M9", 121.880, 39.000], ["M9", 121.880, 79.000], ["M9", 121.880, 84.000], ["M9", 121.880, 89.000], ["M9", 121.880, 129.000], ["M9", 121.880, 134.000], ["M9", 121.880, 139.000], ["M9", 121.880, 179.000], ["M9", 121.880, 184.000], ["M9", 121.880, 189.000], ["M9", 143.480, 4.000], ["M9", 143.480, 9.000], ["M9", 143.480, 14.000], ["M9", 143.480, 54.000], ["M9", 143.480, 59.000], ["M9", 143.480, 64.000], ["M9", 143.480, 104.000], ["M9", 143.480, 109.000], ["M9", 143.480, 114.000], ["M9", 143.480, 154.000], ["M9", 143.480, 159.000], ["M9", 143.480, 164.000], ["M9", 143.480, 204.000], ["M9", 143.480, 209.000], ["M9", 143.480, 214.000], ["M9", 165.080, 29.000], ["M9", 165.080, 34.000], ["M9", 165.080, 39.000], ["M9", 175.880, 29.000], ["M9", 175.880, 34.000], ["M9", 175.880, 39.000], ["M9", 165.080, 79.000], ["M9", 165.080, 84.000], ["M9", 165.080, 89.000], ["M9", 175.880, 79.000], ["M9", 175.880, 84.000], ["M9", 175.880, 89.000], ["M9", 165.080, 129.000], ["M9", 165.080, 134.000], ["M9", 165.080, 139.000], ["M9", 175.880, 129.000], ["M9", 175.880, 134.000], ["M9", 175.880, 139.000], ["M9", 165.080, 179.000], ["M9", 165.080, 184.000], ["M9", 165.080, 189.000], ["M9", 175.880, 179.000], ["M9", 175.880, 184.000], ["M9", 175.880, 189.000], ["M9", 197.480, 4.000], ["M9", 197.480, 9.000], ["M9", 197.480, 14.000], ["M9", 197.480, 54.000], ["M9", 197.480, 59.000], ["M9", 197.480, 64.000], ["M9", 197.480, 104.000], ["M9", 197.480, 109.000], ["M9", 197.480, 114.000], ["M9", 197.480, 154.000], ["M9", 197.480, 159.000], ["M9", 197.480, 164.000], ["M9", 197.480, 204.000], ["M9", 197.480, 209.000], ["M9", 197.480, 214.000], ["M9", 219.080, 29.000], ["M9", 219.080, 34.000], ["M9", 219.080, 39.000], ["M9", 219.080, 79.000], ["M9", 219.080, 84.000], ["M9", 219.080, 89.000], ["M9", 219.080, 129.000], ["M9", 219.080, 134.000], ["M9", 219.080, 139.000], ["M9", 219.080, 179.000], ["M9", 219.080, 184.000], ["M9", 219.080, 189.000], ["M9", 240.680, 4.000], ["M9", 240.680, 9.000], ["M9", 240.680, 14.000], ["M9", 251.480, 4.000], ["M9", 251.480, 9.000], ["M9", 251.480, 14.000], ["M9", 240.680, 54.000], ["M9", 240.680, 59.000], ["M9", 240.680, 64.000], ["M9", 251.480, 54.000], ["M9", 251.480, 59.000], ["M9", 251.480, 64.000], ["M9", 240.680, 104.000], ["M9", 240.680, 109.000], ["M9", 240.680, 114.000], ["M9", 251.480, 104.000], ["M9", 251.480, 109.000], ["M9", 251.480, 114.000], ["M9", 240.680, 154.000], ["M9", 240.680, 159.000], ["M9", 240.680, 164.000], ["M9", 251.480, 154.000], ["M9", 251.480, 159.000], ["M9", 251.480, 164.000], ["M9", 240.680, 204.000], ["M9", 240.680, 209.000], ["M9", 240.680, 214.000], ["M9", 251.480, 204.000], ["M9", 251.480, 209.000], ["M9", 251.480, 214.000], ["M9", 262.280, 29.000], ["M9", 262.280, 34.000], ["M9", 262.280, 39.000], ["M9", 273.080, 29.000], ["M9", 273.080, 34.000], ["M9", 273.080, 39.000], ["M9", 262.280, 79.000], ["M9", 262.280, 84.000], ["M9", 262.280, 89.000], ["M9", 273.080, 79.000], ["M9", 273.080, 84.000], ["M9", 273.080, 89.000], ["M9", 262.280, 129.000], ["M9", 262.280, 134.000], ["M9", 262.280, 139.000], ["M9", 273.080, 129.000], ["M9", 273.080, 134.000], ["M9", 273.080, 139.000], ["M9", 262.280, 179.000], ["M9", 262.280, 184.000], ["M9", 262.280, 189.000], ["M9", 273.080, 179.000], ["M9", 273.080, 184.000], ["M9", 273.080, 189.000]]

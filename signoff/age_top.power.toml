# bump feed points written by the top's power grid stage
[power]
sources.VDD = [["M9", 19.280, 15.000], ["M9", 19.280, 20.000], ["M9", 19.280, 25.000], ["M9", 19.280, 65.000], ["M9", 19.280, 70.000], ["M9", 19.280, 75.000], ["M9", 19.280, 115.000], ["M9", 19.280, 120.000], ["M9", 19.280, 125.000], ["M9", 19.280, 165.000], ["M9", 19.280, 170.000], ["M9", 19.280, 175.000], ["M9", 62.480, 15.000], ["M9", 62.480, 20.000], ["M9", 62.480, 25.000], ["M9", 73.280, 15.000], ["M9", 73.280, 20.000], ["M9", 73.280, 25.000], ["M9", 62.480, 65.000], ["M9", 62.480, 70.000], ["M9", 62.480, 75.000], ["M9", 73.280, 65.000], ["M9", 73.280, 70.000], ["M9", 73.280, 75.000], ["M9", 62.480, 115.000], ["M9", 62.480, 120.000], ["M9", 62.480, 125.000], ["M9", 73.280, 115.000], ["M9", 73.280, 120.000], ["M9", 73.280, 125.000], ["M9", 62.480, 165.000], ["M9", 62.480, 170.000], ["M9", 62.480, 175.000], ["M9", 73.280, 165.000], ["M9", 73.280, 170.000], ["M9", 73.280, 175.000], ["M9", 116.480, 15.000], ["M9", 116.480, 20.000], ["M9", 116.480, 25.000], ["M9", 127.280, 15.000], ["M9", 127.280, 20.000], ["M9", 127.280, 25.000], ["M9", 116.480, 65.000], ["M9", 116.480, 70.000], ["M9", 116.480, 75.000], ["M9", 127.280, 65.000], ["M9", 127.280, 70.000], ["M9", 127.280, 75.000], ["M9", 116.480, 115.000], ["M9", 116.480, 120.000], ["M9", 116.480, 125.000], ["M9", 127.280, 115.000], ["M9", 127.280, 120.000], ["M9", 127.280, 125.000], ["M9", 116.480, 165.000], ["M9", 116.480, 170.000], ["M9", 116.480, 175.000], ["M9", 127.280, 165.000], ["M9", 127.280, 170.000], ["M9", 127.280, 175.000], ["M9", 170.480, 15.000], ["M9", 170.480, 20.000], ["M9", 170.480, 25.000], ["M9", 170.480, 65.000], ["M9", 170.480, 70.000], ["M9", 170.480, 75.000], ["M9", 170.480, 115.000], ["M9", 170.480, 120.000], ["M9", 170.480, 125.000], ["M9", 170.480, 165.000], ["M9", 170.480, 170.000], ["M9", 170.480, 175.000], ["M9", 213.680, 15.000], ["M9", 213.680, 20.000], ["M9", 213.680, 25.000], ["M9", 224.480, 15.000], ["M9", 224.480, 20.000], ["M9", 224.480, 25.000], ["M9", 213.680, 65.000], ["M9", 213.680, 70.000], ["M9", 213.680, 75.000], ["M9", 224.480, 65.000], ["M9", 224.480, 70.000], ["M9", 224.480, 75.000], ["M9", 213.680, 115.000], ["M9", 213.680, 120.000], ["M9", 213.680, 125.000], ["M9", 224.480, 115.000], ["M9", 224.480, 120.000], ["M9", 224.480, 125.000], ["M9", 213.680, 165.000], ["M9", 213.680, 170.000], ["M9", 213.680, 175.000], ["M9", 224.480, 165.000], ["M9", 224.480, 170.000], ["M9", 224.480, 175.000], ["M9", 267.680, 15.000], ["M9", 267.680, 20.000], ["M9", 267.680, 25.000], ["M9", 267.680, 65.000], ["M9", 267.680, 70.000], ["M9", 267.680, 75.000], ["M9", 267.680, 115.000], ["M9", 267.680, 120.000], ["M9", 267.680, 125.000], ["M9", 267.680, 165.000], ["M9", 267.680, 170.000], ["M9", 267.680, 175.000]]
sources.VSS = [["M9", 46.280, 15.000], ["M9", 46.280, 20.000], ["M9", 46.280, 25.000], ["M9", 46.280, 65.000], ["M9", 46.280, 70.000], ["M9", 46.280, 75.000], ["M9", 46.280, 115.000], ["M9", 46.280, 120.000], ["M9", 46.280, 125.000], ["M9", 46.280, 165.000], ["M9", 46.280, 170.000], ["M9", 46.280, 175.000], ["M9", 89.480, 15.000], ["M9", 89.480, 20.000], ["M9", 89.480, 25.000], ["M9", 100.280, 15.000], ["M9", 100.280, 20.000], ["M9", 100.280, 25.000], ["M9", 89.480, 65.000], ["M9", 89.480, 70.000], ["M9", 89.480, 75.000], ["M9", 100.280, 65.000], ["M9", 100.280, 70.000], ["M9", 100.280, 75.000], ["M9", 89.480, 115.000], ["M9", 89.480, 120.000], ["M9", 89.480, 125.000], ["M9", 100.280, 115.000], ["M9", 100.280, 120.000], ["M9", 100.280, 125.000], ["M9", 89.480, 165.000], ["M9", 89.480, 170.000], ["M9", 89.480, 175.000], ["M9", 100.280, 165.000], ["M9", 100.280, 170.000], ["M9", 100.280, 175.000], ["M9", 143.480, 15.000], ["M9", 143.480, 20.000], ["M9", 143.480, 25.000], ["M9", 143.480, 65.000], ["M9", 143.480, 70.000], ["M9", 143.480, 75.000], ["M9", 143.480, 115.000], ["M9", 143.480, 120.000], ["M9", 143.480, 125.000], ["M9", 143.480, 165.000], ["M9", 143.480, 170.000], ["M9", 143.480, 175.000], ["M9", 197.480, 15.000], ["M9", 197.480, 20.000], ["M9", 197.480, 25.000], ["M9", 197.480, 65.000], ["M9", 197.480, 70.000], ["M9", 197.480, 75.000], ["M9", 197.480, 115.000], ["M9", 197.480, 120.000], ["M9", 197.480, 125.000], ["M9", 197.480, 165.000], ["M9", 197.480, 170.000], ["M9", 197.480, 175.000], ["M9", 240.680, 15.000], ["M9", 240.680, 20.000], ["M9", 240.680, 25.000], ["M9", 251.480, 15.000], ["M9", 251.480, 20.000], ["M9", 251.480, 25.000], ["M9", 240.680, 65.000], ["M9", 240.680, 70.000], ["M9", 240.680, 75.000], ["M9", 251.480, 65.000], ["M9", 251.480, 70.000], ["M9", 251.480, 75.000], ["M9", 240.680, 115.000], ["M9", 240.680, 120.000], ["M9", 240.680, 125.000], ["M9", 251.480, 115.000], ["M9", 251.480, 120.000], ["M9", 251.480, 125.000], ["M9", 240.680, 165.000], ["M9", 240.680, 170.000], ["M9", 240.680, 175.000], ["M9", 251.480, 165.000], ["M9", 251.480, 170.000], ["M9", 251.480, 175.000]]

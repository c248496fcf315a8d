# Written by make feed-points-lp from signoff/svu.design.toml: the feed points of svu.
[power]
mode = "func"
sources.VDD = [
  ["M9", 32.780, 20.300],
  ["M9", 32.780, 24.300],
  ["M9", 32.780, 28.300],
  ["M9", 32.780, 32.300],
  ["M9", 32.780, 36.300],
  ["M9", 27.380, 20.300],
  ["M9", 27.380, 24.300],
  ["M9", 27.380, 28.300],
  ["M9", 27.380, 32.300],
  ["M9", 27.380, 36.300],
  ["M9", 21.980, 20.300],
  ["M9", 21.980, 24.300],
  ["M9", 21.980, 28.300],
  ["M9", 21.980, 32.300],
  ["M9", 21.980, 36.300],
  ["M9", 32.780, 60.300],
  ["M9", 32.780, 64.300],
  ["M9", 32.780, 68.300],
  ["M9", 32.780, 72.300],
  ["M9", 32.780, 76.300],
  ["M9", 27.380, 60.300],
  ["M9", 27.380, 64.300],
  ["M9", 27.380, 68.300],
  ["M9", 27.380, 72.300],
  ["M9", 27.380, 76.300],
  ["M9", 21.980, 60.300],
  ["M9", 21.980, 64.300],
  ["M9", 21.980, 68.300],
  ["M9", 21.980, 72.300],
  ["M9", 21.980, 76.300],
  ["M9", 32.780, 100.300],
  ["M9", 32.780, 104.300],
  ["M9", 32.780, 108.300],
  ["M9", 32.780, 112.300],
  ["M9", 32.780, 116.300],
  ["M9", 27.380, 100.300],
  ["M9", 27.380, 104.300],
  ["M9", 27.380, 108.300],
  ["M9", 27.380, 112.300],
  ["M9", 27.380, 116.300],
  ["M9", 21.980, 100.300],
  ["M9", 21.980, 104.300],
  ["M9", 21.980, 108.300],
  ["M9", 21.980, 112.300],
  ["M9", 21.980, 116.300],
  ["M9", 32.780, 140.300],
  ["M9", 32.780, 144.300],
  ["M9", 32.780, 148.300],
  ["M9", 32.780, 152.300],
  ["M9", 27.380, 140.300],
  ["M9", 27.380, 144.300],
  ["M9", 27.380, 148.300],
  ["M9", 27.380, 152.300],
  ["M9", 21.980, 140.300],
  ["M9", 21.980, 144.300],
  ["M9", 21.980, 148.300],
  ["M9", 21.980, 152.300],
  ["M9", 70.580, 20.300],
  ["M9", 70.580, 24.300],
  ["M9", 70.580, 28.300],
  ["M9", 70.580, 32.300],
  ["M9", 70.580, 36.300],
  ["M9", 65.180, 20.300],
  ["M9", 65.180, 24.300],
  ["M9", 65.180, 28.300],
  ["M9", 65.180, 32.300],
  ["M9", 65.180, 36.300],
  ["M9", 59.780, 20.300],
  ["M9", 59.780, 24.300],
  ["M9", 59.780, 28.300],
  ["M9", 59.780, 32.300],
  ["M9", 59.780, 36.300],
  ["M9", 70.580, 60.300],
  ["M9", 70.580, 64.300],
  ["M9", 70.580, 68.300],
  ["M9", 70.580, 72.300],
  ["M9", 70.580, 76.300],
  ["M9", 65.180, 60.300],
  ["M9", 65.180, 64.300],
  ["M9", 65.180, 68.300],
  ["M9", 65.180, 72.300],
  ["M9", 65.180, 76.300],
  ["M9", 59.780, 60.300],
  ["M9", 59.780, 64.300],
  ["M9", 59.780, 68.300],
  ["M9", 59.780, 72.300],
  ["M9", 59.780, 76.300],
  ["M9", 70.580, 100.300],
  ["M9", 70.580, 104.300],
  ["M9", 70.580, 108.300],
  ["M9", 70.580, 112.300],
  ["M9", 70.580, 116.300],
  ["M9", 65.180, 100.300],
  ["M9", 65.180, 104.300],
  ["M9", 65.180, 108.300],
  ["M9", 65.180, 112.300],
  ["M9", 65.180, 116.300],
  ["M9", 59.780, 100.300],
  ["M9", 59.780, 104.300],
  ["M9", 59.780, 108.300],
  ["M9", 59.780, 112.300],
  ["M9", 59.780, 116.300],
  ["M9", 70.580, 140.300],
  ["M9", 70.580, 144.300],
  ["M9", 70.580, 148.300],
  ["M9", 70.580, 152.300],
  ["M9", 65.180, 140.300],
  ["M9", 65.180, 144.300],
  ["M9", 65.180, 148.300],
  ["M9", 65.180, 152.300],
  ["M9", 59.780, 140.300],
  ["M9", 59.780, 144.300],
  ["M9", 59.780, 148.300],
  ["M9", 59.780, 152.300],
  ["M9", 113.780, 20.300],
  ["M9", 113.780, 24.300],
  ["M9", 113.780, 28.300],
  ["M9", 113.780, 32.300],
  ["M9", 113.780, 36.300],
  ["M9", 108.380, 20.300],
  ["M9", 108.380, 24.300],
  ["M9", 108.380, 28.300],
  ["M9", 108.380, 32.300],
  ["M9", 108.380, 36.300],
  ["M9", 102.980, 20.300],
  ["M9", 102.980, 24.300],
  ["M9", 102.980, 28.300],
  ["M9", 102.980, 32.300],
  ["M9", 102.980, 36.300],
  ["M9", 113.780, 60.300],
  ["M9", 113.780, 64.300],
  ["M9", 113.780, 68.300],
  ["M9", 113.780, 72.300],
  ["M9", 113.780, 76.300],
  ["M9", 108.380, 60.300],
  ["M9", 108.380, 64.300],
  ["M9", 108.380, 68.300],
  ["M9", 108.380, 72.300],
  ["M9", 108.380, 76.300],
  ["M9", 102.980, 60.300],
  ["M9", 102.980, 64.300],
  ["M9", 102.980, 68.300],
  ["M9", 102.980, 72.300],
  ["M9", 102.980, 76.300],
  ["M9", 113.780, 100.300],
  ["M9", 113.780, 104.300],
  ["M9", 113.780, 108.300],
  ["M9", 113.780, 112.300],
  ["M9", 113.780, 116.300],
  ["M9", 108.380, 100.300],
  ["M9", 108.380, 104.300],
  ["M9", 108.380, 108.300],
  ["M9", 108.380, 112.300],
  ["M9", 108.380, 116.300],
  ["M9", 102.980, 100.300],
  ["M9", 102.980, 104.300],
  ["M9", 102.980, 108.300],
  ["M9", 102.980, 112.300],
  ["M9", 102.980, 116.300],
  ["M9", 113.780, 140.300],
  ["M9", 113.780, 144.300],
  ["M9", 113.780, 148.300],
  ["M9", 113.780, 152.300],
  ["M9", 108.380, 140.300],
  ["M9", 108.380, 144.300],
  ["M9", 108.380, 148.300],
  ["M9", 108.380, 152.300],
  ["M9", 102.980, 140.300],
  ["M9", 102.980, 144.300],
  ["M9", 102.980, 148.300],
  ["M9", 102.980, 152.300],
  ["M9", 151.580, 20.300],
  ["M9", 151.580, 24.300],
  ["M9", 151.580, 28.300],
  ["M9", 151.580, 32.300],
  ["M9", 151.580, 36.300],
  ["M9", 146.180, 20.300],
  ["M9", 146.180, 24.300],
  ["M9", 146.180, 28.300],
  ["M9", 146.180, 32.300],
  ["M9", 146.180, 36.300],
  ["M9", 140.780, 20.300],
  ["M9", 140.780, 24.300],
  ["M9", 140.780, 28.300],
  ["M9", 140.780, 32.300],
  ["M9", 140.780, 36.300],
  ["M9", 151.580, 60.300],
  ["M9", 151.580, 64.300],
  ["M9", 151.580, 68.300],
  ["M9", 151.580, 72.300],
  ["M9", 151.580, 76.300],
  ["M9", 146.180, 60.300],
  ["M9", 146.180, 64.300],
  ["M9", 146.180, 68.300],
  ["M9", 146.180, 72.300],
  ["M9", 146.180, 76.300],
  ["M9", 140.780, 60.300],
  ["M9", 140.780, 64.300],
  ["M9", 140.780, 68.300],
  ["M9", 140.780, 72.300],
  ["M9", 140.780, 76.300],
  ["M9", 151.580, 100.300],
  ["M9", 151.580, 104.300],
  ["M9", 151.580, 108.300],
  ["M9", 151.580, 112.300],
  ["M9", 151.580, 116.300],
  ["M9", 146.180, 100.300],
  ["M9", 146.180, 104.300],
  ["M9", 146.180, 108.300],
  ["M9", 146.180, 112.300],
  ["M9", 146.180, 116.300],
  ["M9", 140.780, 100.300],
  ["M9", 140.780, 104.300],
  ["M9", 140.780, 108.300],
  ["M9", 140.780, 112.300],
  ["M9", 140.780, 116.300],
  ["M9", 151.580, 140.300],
  ["M9", 151.580, 144.300],
  ["M9", 151.580, 148.300],
  ["M9", 151.580, 152.300],
  ["M9", 146.180, 140.300],
  ["M9", 146.180, 144.300],
  ["M9", 146.180, 148.300],
  ["M9", 146.180, 152.300],
  ["M9", 140.780, 140.300],
  ["M9", 140.780, 144.300],
  ["M9", 140.780, 148.300],
  ["M9", 140.780, 152.300],
  ["M9", 189.380, 20.300],
  ["M9", 189.380, 24.300],
  ["M9", 189.380, 28.300],
  ["M9", 189.380, 32.300],
  ["M9", 189.380, 36.300],
  ["M9", 183.980, 20.300],
  ["M9", 183.980, 24.300],
  ["M9", 183.980, 28.300],
  ["M9", 183.980, 32.300],
  ["M9", 183.980, 36.300],
  ["M9", 189.380, 60.300],
  ["M9", 189.380, 64.300],
  ["M9", 189.380, 68.300],
  ["M9", 189.380, 72.300],
  ["M9", 189.380, 76.300],
  ["M9", 183.980, 60.300],
  ["M9", 183.980, 64.300],
  ["M9", 183.980, 68.300],
  ["M9", 183.980, 72.300],
  ["M9", 183.980, 76.300],
  ["M9", 189.380, 100.300],
  ["M9", 189.380, 104.300],
  ["M9", 189.380, 108.300],
  ["M9", 189.380, 112.300],
  ["M9", 189.380, 116.300],
  ["M9", 183.980, 100.300],
  ["M9", 183.980, 104.300],
  ["M9", 183.980, 108.300],
  ["M9", 183.980, 112.300],
  ["M9", 183.980, 116.300],
  ["M9", 189.380, 140.300],
  ["M9", 189.380, 144.300],
  ["M9", 189.380, 148.300],
  ["M9", 189.380, 152.300],
  ["M9", 183.980, 140.300],
  ["M9", 183.980, 144.300],
  ["M9", 183.980, 148.300],
  ["M9", 183.980, 152.300],
  ["M9", 232.580, 20.300],
  ["M9", 232.580, 24.300],
  ["M9", 232.580, 28.300],
  ["M9", 232.580, 32.300],
  ["M9", 232.580, 36.300],
  ["M9", 227.180, 20.300],
  ["M9", 227.180, 24.300],
  ["M9", 227.180, 28.300],
  ["M9", 227.180, 32.300],
  ["M9", 227.180, 36.300],
  ["M9", 221.780, 20.300],
  ["M9", 221.780, 24.300],
  ["M9", 221.780, 28.300],
  ["M9", 221.780, 32.300],
  ["M9", 221.780, 36.300],
  ["M9", 232.580, 60.300],
  ["M9", 232.580, 64.300],
  ["M9", 232.580, 68.300],
  ["M9", 232.580, 72.300],
  ["M9", 232.580, 76.300],
  ["M9", 227.180, 60.300],
  ["M9", 227.180, 64.300],
  ["M9", 227.180, 68.300],
  ["M9", 227.180, 72.300],
  ["M9", 227.180, 76.300],
  ["M9", 221.780, 60.300],
  ["M9", 221.780, 64.300],
  ["M9", 221.780, 68.300],
  ["M9", 221.780, 72.300],
  ["M9", 221.780, 76.300],
  ["M9", 232.580, 100.300],
  ["M9", 232.580, 104.300],
  ["M9", 232.580, 108.300],
  ["M9", 232.580, 112.300],
  ["M9", 232.580, 116.300],
  ["M9", 227.180, 100.300],
  ["M9", 227.180, 104.300],
  ["M9", 227.180, 108.300],
  ["M9", 227.180, 112.300],
  ["M9", 227.180, 116.300],
  ["M9", 221.780, 100.300],
  ["M9", 221.780, 104.300],
  ["M9", 221.780, 108.300],
  ["M9", 221.780, 112.300],
  ["M9", 221.780, 116.300],
  ["M9", 232.580, 140.300],
  ["M9", 232.580, 144.300],
  ["M9", 232.580, 148.300],
  ["M9", 232.580, 152.300],
  ["M9", 227.180, 140.300],
  ["M9", 227.180, 144.300],
  ["M9", 227.180, 148.300],
  ["M9", 227.180, 152.300],
  ["M9", 221.780, 140.300],
  ["M9", 221.780, 144.300],
  ["M9", 221.780, 148.300],
  ["M9", 221.780, 152.300],
  ["M9", 270.380, 20.300],
  ["M9", 270.380, 24.300],
  ["M9", 270.380, 28.300],
  ["M9", 270.380, 32.300],
  ["M9", 270.380, 36.300],
  ["M9", 264.980, 20.300],
  ["M9", 264.980, 24.300],
  ["M9", 264.980, 28.300],
  ["M9", 264.980, 32.300],
  ["M9", 264.980, 36.300],
  ["M9", 259.580, 20.300],
  ["M9", 259.580, 24.300],
  ["M9", 259.580, 28.300],
  ["M9", 259.580, 32.300],
  ["M9", 259.580, 36.300],
  ["M9", 270.380, 60.300],
  ["M9", 270.380, 64.300],
  ["M9", 270.380, 68.300],
  ["M9", 270.380, 72.300],
  ["M9", 270.380, 76.300],
  ["M9", 264.980, 60.300],
  ["M9", 264.980, 64.300],
  ["M9", 264.980, 68.300],
  ["M9", 264.980, 72.300],
  ["M9", 264.980, 76.300],
  ["M9", 259.580, 60.300],
  ["M9", 259.580, 64.300],
  ["M9", 259.580, 68.300],
  ["M9", 259.580, 72.300],
  ["M9", 259.580, 76.300],
]
sources.VSS = [
  ["M9", 51.680, 4.300],
  ["M9", 51.680, 8.300],
  ["M9", 51.680, 12.300],
  ["M9", 51.680, 16.300],
  ["M9", 46.280, 4.300],
  ["M9", 46.280, 8.300],
  ["M9", 46.280, 12.300],
  ["M9", 46.280, 16.300],
  ["M9", 40.880, 4.300],
  ["M9", 40.880, 8.300],
  ["M9", 40.880, 12.300],
  ["M9", 40.880, 16.300],
  ["M9", 51.680, 40.300],
  ["M9", 51.680, 44.300],
  ["M9", 51.680, 48.300],
  ["M9", 51.680, 52.300],
  ["M9", 51.680, 56.300],
  ["M9", 46.280, 40.300],
  ["M9", 46.280, 44.300],
  ["M9", 46.280, 48.300],
  ["M9", 46.280, 52.300],
  ["M9", 46.280, 56.300],
  ["M9", 40.880, 40.300],
  ["M9", 40.880, 44.300],
  ["M9", 40.880, 48.300],
  ["M9", 40.880, 52.300],
  ["M9", 40.880, 56.300],
  ["M9", 51.680, 80.300],
  ["M9", 51.680, 84.300],
  ["M9", 51.680, 88.300],
  ["M9", 51.680, 92.300],
  ["M9", 51.680, 96.300],
  ["M9", 46.280, 80.300],
  ["M9", 46.280, 84.300],
  ["M9", 46.280, 88.300],
  ["M9", 46.280, 92.300],
  ["M9", 46.280, 96.300],
  ["M9", 40.880, 80.300],
  ["M9", 40.880, 84.300],
  ["M9", 40.880, 88.300],
  ["M9", 40.880, 92.300],
  ["M9", 40.880, 96.300],
  ["M9", 51.680, 120.300],
  ["M9", 51.680, 124.300],
  ["M9", 51.680, 128.300],
  ["M9", 51.680, 132.300],
  ["M9", 51.680, 136.300],
  ["M9", 46.280, 120.300],
  ["M9", 46.280, 124.300],
  ["M9", 46.280, 128.300],
  ["M9", 46.280, 132.300],
  ["M9", 46.280, 136.300],
  ["M9", 40.880, 120.300],
  ["M9", 40.880, 124.300],
  ["M9", 40.880, 128.300],
  ["M9", 40.880, 132.300],
  ["M9", 40.880, 136.300],
  ["M9", 89.480, 4.300],
  ["M9", 89.480, 8.300],
  ["M9", 89.480, 12.300],
  ["M9", 89.480, 16.300],
  ["M9", 84.080, 4.300],
  ["M9", 84.080, 8.300],
  ["M9", 84.080, 12.300],
  ["M9", 84.080, 16.300],
  ["M9", 89.480, 40.300],
  ["M9", 89.480, 44.300],
  ["M9", 89.480, 48.300],
  ["M9", 89.480, 52.300],
  ["M9", 89.480, 56.300],
  ["M9", 84.080, 40.300],
  ["M9", 84.080, 44.300],
  ["M9", 84.080, 48.300],
  ["M9", 84.080, 52.300],
  ["M9", 84.080, 56.300],
  ["M9", 89.480, 80.300],
  ["M9", 89.480, 84.300],
  ["M9", 89.480, 88.300],
  ["M9", 89.480, 92.300],
  ["M9", 89.480, 96.300],
  ["M9", 84.080, 80.300],
  ["M9", 84.080, 84.300],
  ["M9", 84.080, 88.300],
  ["M9", 84.080, 92.300],
  ["M9", 84.080, 96.300],
  ["M9", 89.480, 120.300],
  ["M9", 89.480, 124.300],
  ["M9", 89.480, 128.300],
  ["M9", 89.480, 132.300],
  ["M9", 89.480, 136.300],
  ["M9", 84.080, 120.300],
  ["M9", 84.080, 124.300],
  ["M9", 84.080, 128.300],
  ["M9", 84.080, 132.300],
  ["M9", 84.080, 136.300],
  ["M9", 132.680, 4.300],
  ["M9", 132.680, 8.300],
  ["M9", 132.680, 12.300],
  ["M9", 132.680, 16.300],
  ["M9", 127.280, 4.300],
  ["M9", 127.280, 8.300],
  ["M9", 127.280, 12.300],
  ["M9", 127.280, 16.300],
  ["M9", 121.880, 4.300],
  ["M9", 121.880, 8.300],
  ["M9", 121.880, 12.300],
  ["M9", 121.880, 16.300],
  ["M9", 132.680, 40.300],
  ["M9", 132.680, 44.300],
  ["M9", 132.680, 48.300],
  ["M9", 132.680, 52.300],
  ["M9", 132.680, 56.300],
  ["M9", 127.280, 40.300],
  ["M9", 127.280, 44.300],
  ["M9", 127.280, 48.300],
  ["M9", 127.280, 52.300],
  ["M9", 127.280, 56.300],
  ["M9", 121.880, 40.300],
  ["M9", 121.880, 44.300],
  ["M9", 121.880, 48.300],
  ["M9", 121.880, 52.300],
  ["M9", 121.880, 56.300],
  ["M9", 132.680, 80.300],
  ["M9", 132.680, 84.300],
  ["M9", 132.680, 88.300],
  ["M9", 132.680, 92.300],
  ["M9", 132.680, 96.300],
  ["M9", 127.280, 80.300],
  ["M9", 127.280, 84.300],
  ["M9", 127.280, 88.300],
  ["M9", 127.280, 92.300],
  ["M9", 127.280, 96.300],
  ["M9", 121.880, 80.300],
  ["M9", 121.880, 84.300],
  ["M9", 121.880, 88.300],
  ["M9", 121.880, 92.300],
  ["M9", 121.880, 96.300],
  ["M9", 132.680, 120.300],
  ["M9", 132.680, 124.300],
  ["M9", 132.680, 128.300],
  ["M9", 132.680, 132.300],
  ["M9", 132.680, 136.300],
  ["M9", 127.280, 120.300],
  ["M9", 127.280, 124.300],
  ["M9", 127.280, 128.300],
  ["M9", 127.280, 132.300],
  ["M9", 127.280, 136.300],
  ["M9", 121.880, 120.300],
  ["M9", 121.880, 124.300],
  ["M9", 121.880, 128.300],
  ["M9", 121.880, 132.300],
  ["M9", 121.880, 136.300],
  ["M9", 170.480, 4.300],
  ["M9", 170.480, 8.300],
  ["M9", 170.480, 12.300],
  ["M9", 170.480, 16.300],
  ["M9", 165.080, 4.300],
  ["M9", 165.080, 8.300],
  ["M9", 165.080, 12.300],
  ["M9", 165.080, 16.300],
  ["M9", 159.680, 4.300],
  ["M9", 159.680, 8.300],
  ["M9", 159.680, 12.300],
  ["M9", 159.680, 16.300],
  ["M9", 170.480, 40.300],
  ["M9", 170.480, 44.300],
  ["M9", 170.480, 48.300],
  ["M9", 170.480, 52.300],
  ["M9", 170.480, 56.300],
  ["M9", 165.080, 40.300],
  ["M9", 165.080, 44.300],
  ["M9", 165.080, 48.300],
  ["M9", 165.080, 52.300],
  ["M9", 165.080, 56.300],
  ["M9", 159.680, 40.300],
  ["M9", 159.680, 44.300],
  ["M9", 159.680, 48.300],
  ["M9", 159.680, 52.300],
  ["M9", 159.680, 56.300],
  ["M9", 170.480, 80.300],
  ["M9", 170.480, 84.300],
  ["M9", 170.480, 88.300],
  ["M9", 170.480, 92.300],
  ["M9", 170.480, 96.300],
  ["M9", 165.080, 80.300],
  ["M9", 165.080, 84.300],
  ["M9", 165.080, 88.300],
  ["M9", 165.080, 92.300],
  ["M9", 165.080, 96.300],
  ["M9", 159.680, 80.300],
  ["M9", 159.680, 84.300],
  ["M9", 159.680, 88.300],
  ["M9", 159.680, 92.300],
  ["M9", 159.680, 96.300],
  ["M9", 170.480, 120.300],
  ["M9", 170.480, 124.300],
  ["M9", 170.480, 128.300],
  ["M9", 170.480, 132.300],
  ["M9", 170.480, 136.300],
  ["M9", 165.080, 120.300],
  ["M9", 165.080, 124.300],
  ["M9", 165.080, 128.300],
  ["M9", 165.080, 132.300],
  ["M9", 165.080, 136.300],
  ["M9", 159.680, 120.300],
  ["M9", 159.680, 124.300],
  ["M9", 159.680, 128.300],
  ["M9", 159.680, 132.300],
  ["M9", 159.680, 136.300],
  ["M9", 213.680, 4.300],
  ["M9", 213.680, 8.300],
  ["M9", 213.680, 12.300],
  ["M9", 213.680, 16.300],
  ["M9", 208.280, 4.300],
  ["M9", 208.280, 8.300],
  ["M9", 208.280, 12.300],
  ["M9", 208.280, 16.300],
  ["M9", 202.880, 4.300],
  ["M9", 202.880, 8.300],
  ["M9", 202.880, 12.300],
  ["M9", 202.880, 16.300],
  ["M9", 213.680, 40.300],
  ["M9", 213.680, 44.300],
  ["M9", 213.680, 48.300],
  ["M9", 213.680, 52.300],
  ["M9", 213.680, 56.300],
  ["M9", 208.280, 40.300],
  ["M9", 208.280, 44.300],
  ["M9", 208.280, 48.300],
  ["M9", 208.280, 52.300],
  ["M9", 208.280, 56.300],
  ["M9", 202.880, 40.300],
  ["M9", 202.880, 44.300],
  ["M9", 202.880, 48.300],
  ["M9", 202.880, 52.300],
  ["M9", 202.880, 56.300],
  ["M9", 213.680, 80.300],
  ["M9", 213.680, 84.300],
  ["M9", 213.680, 88.300],
  ["M9", 213.680, 92.300],
  ["M9", 213.680, 96.300],
  ["M9", 208.280, 80.300],
  ["M9", 208.280, 84.300],
  ["M9", 208.280, 88.300],
  ["M9", 208.280, 92.300],
  ["M9", 208.280, 96.300],
  ["M9", 202.880, 80.300],
  ["M9", 202.880, 84.300],
  ["M9", 202.880, 88.300],
  ["M9", 202.880, 92.300],
  ["M9", 202.880, 96.300],
  ["M9", 213.680, 120.300],
  ["M9", 213.680, 124.300],
  ["M9", 213.680, 128.300],
  ["M9", 213.680, 132.300],
  ["M9", 213.680, 136.300],
  ["M9", 208.280, 120.300],
  ["M9", 208.280, 124.300],
  ["M9", 208.280, 128.300],
  ["M9", 208.280, 132.300],
  ["M9", 208.280, 136.300],
  ["M9", 202.880, 120.300],
  ["M9", 202.880, 124.300],
  ["M9", 202.880, 128.300],
  ["M9", 202.880, 132.300],
  ["M9", 202.880, 136.300],
  ["M9", 251.480, 4.300],
  ["M9", 251.480, 8.300],
  ["M9", 251.480, 12.300],
  ["M9", 251.480, 16.300],
  ["M9", 246.080, 4.300],
  ["M9", 246.080, 8.300],
  ["M9", 246.080, 12.300],
  ["M9", 246.080, 16.300],
  ["M9", 240.680, 4.300],
  ["M9", 240.680, 8.300],
  ["M9", 240.680, 12.300],
  ["M9", 240.680, 16.300],
  ["M9", 251.480, 40.300],
  ["M9", 251.480, 44.300],
  ["M9", 251.480, 48.300],
  ["M9", 251.480, 52.300],
  ["M9", 251.480, 56.300],
  ["M9", 246.080, 40.300],
  ["M9", 246.080, 44.300],
  ["M9", 246.080, 48.300],
  ["M9", 246.080, 52.300],
  ["M9", 246.080, 56.300],
  ["M9", 240.680, 40.300],
  ["M9", 240.680, 44.300],
  ["M9", 240.680, 48.300],
  ["M9", 240.680, 52.300],
  ["M9", 240.680, 56.300],
  ["M9", 289.280, 4.300],
  ["M9", 289.280, 8.300],
  ["M9", 289.280, 12.300],
  ["M9", 289.280, 16.300],
  ["M9", 283.880, 4.300],
  ["M9", 283.880, 8.300],
  ["M9", 283.880, 12.300],
  ["M9", 283.880, 16.300],
  ["M9", 289.280, 40.300],
  ["M9", 289.280, 44.300],
  ["M9", 289.280, 48.300],
  ["M9", 289.280, 52.300],
  ["M9", 289.280, 56.300],
  ["M9", 283.880, 40.300],
  ["M9", 283.880, 44.300],
  ["M9", 283.880, 48.300],
  ["M9", 283.880, 52.300],
  ["M9", 283.880, 56.300],
]

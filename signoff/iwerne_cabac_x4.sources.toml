# Bump feed points of the frozen four-engine outline, written by flow/pdn_iwerne_cabac.tcl into
# build/iwerne_cabac_x4/power_sources.toml; the power grid stage fails if they differ from this copy.
[power]
sources.VDD_ENH = [
    ["M9", 16.160, 109.720],
    ["M9", 16.160, 111.720],
    ["M9", 16.160, 113.720],
    ["M9", 16.160, 115.720],
    ["M9", 16.160, 117.720],
    ["M9", 16.160, 119.720],
    ["M9", 16.160, 121.720],
    ["M9", 16.160, 123.720],
    ["M9", 16.160, 125.720],
    ["M9", 10.160, 109.720],
    ["M9", 10.160, 111.720],
    ["M9", 10.160, 113.720],
    ["M9", 10.160, 115.720],
    ["M9", 10.160, 117.720],
    ["M9", 10.160, 119.720],
    ["M9", 10.160, 121.720],
    ["M9", 10.160, 123.720],
    ["M9", 10.160, 125.720],
    ["M9", 70.160, 109.720],
    ["M9", 70.160, 111.720],
    ["M9", 70.160, 113.720],
    ["M9", 70.160, 115.720],
    ["M9", 70.160, 117.720],
    ["M9", 70.160, 119.720],
    ["M9", 70.160, 121.720],
    ["M9", 70.160, 123.720],
    ["M9", 70.160, 125.720],
    ["M9", 64.160, 109.720],
    ["M9", 64.160, 111.720],
    ["M9", 64.160, 113.720],
    ["M9", 64.160, 115.720],
    ["M9", 64.160, 117.720],
    ["M9", 64.160, 119.720],
    ["M9", 64.160, 121.720],
    ["M9", 64.160, 123.720],
    ["M9", 64.160, 125.720],
    ["M9", 58.160, 109.720],
    ["M9", 58.160, 111.720],
    ["M9", 58.160, 113.720],
    ["M9", 58.160, 115.720],
    ["M9", 58.160, 117.720],
    ["M9", 58.160, 119.720],
    ["M9", 58.160, 121.720],
    ["M9", 58.160, 123.720],
    ["M9", 58.160, 125.720],
    ["M9", 118.160, 109.720],
    ["M9", 118.160, 111.720],
    ["M9", 118.160, 113.720],
    ["M9", 118.160, 115.720],
    ["M9", 118.160, 117.720],
    ["M9", 118.160, 119.720],
    ["M9", 118.160, 121.720],
    ["M9", 118.160, 123.720],
    ["M9", 118.160, 125.720],
    ["M9", 112.160, 109.720],
    ["M9", 112.160, 111.720],
    ["M9", 112.160, 113.720],
    ["M9", 112.160, 115.720],
    ["M9", 112.160, 117.720],
    ["M9", 112.160, 119.720],
    ["M9", 112.160, 121.720],
    ["M9", 112.160, 123.720],
    ["M9", 112.160, 125.720],
    ["M9", 106.160, 109.720],
    ["M9", 106.160, 111.720],
    ["M9", 106.160, 113.720],
    ["M9", 106.160, 115.720],
    ["M9", 106.160, 117.720],
    ["M9", 106.160, 119.720],
    ["M9", 106.160, 121.720],
    ["M9", 106.160, 123.720],
    ["M9", 106.160, 125.720],
    ["M9", 166.160, 109.720],
    ["M9", 166.160, 111.720],
    ["M9", 166.160, 113.720],
    ["M9", 166.160, 115.720],
    ["M9", 166.160, 117.720],
    ["M9", 166.160, 119.720],
    ["M9", 166.160, 121.720],
    ["M9", 166.160, 123.720],
    ["M9", 166.160, 125.720],
    ["M9", 160.160, 109.720],
    ["M9", 160.160, 111.720],
    ["M9", 160.160, 113.720],
    ["M9", 160.160, 115.720],
    ["M9", 160.160, 117.720],
    ["M9", 160.160, 119.720],
    ["M9", 160.160, 121.720],
    ["M9", 160.160, 123.720],
    ["M9", 160.160, 125.720],
    ["M9", 220.160, 109.720],
    ["M9", 220.160, 111.720],
    ["M9", 220.160, 113.720],
    ["M9", 220.160, 115.720],
    ["M9", 220.160, 117.720],
    ["M9", 220.160, 119.720],
    ["M9", 220.160, 121.720],
    ["M9", 220.160, 123.720],
    ["M9", 220.160, 125.720],
    ["M9", 214.160, 109.720],
    ["M9", 214.160, 111.720],
    ["M9", 214.160, 113.720],
    ["M9", 214.160, 115.720],
    ["M9", 214.160, 117.720],
    ["M9", 214.160, 119.720],
    ["M9", 214.160, 121.720],
    ["M9", 214.160, 123.720],
    ["M9", 214.160, 125.720],
    ["M9", 208.160, 109.720],
    ["M9", 208.160, 111.720],
    ["M9", 208.160, 113.720],
    ["M9", 208.160, 115.720],
    ["M9", 208.160, 117.720],
    ["M9", 208.160, 119.720],
    ["M9", 208.160, 121.720],
    ["M9", 208.160, 123.720],
    ["M9", 208.160, 125.720],
]
sources.VSS = [
    ["M9", 43.160, 109.720],
    ["M9", 43.160, 111.720],
    ["M9", 43.160, 113.720],
    ["M9", 43.160, 115.720],
    ["M9", 43.160, 117.720],
    ["M9", 43.160, 119.720],
    ["M9", 43.160, 121.720],
    ["M9", 43.160, 123.720],
    ["M9", 43.160, 125.720],
    ["M9", 37.160, 109.720],
    ["M9", 37.160, 111.720],
    ["M9", 37.160, 113.720],
    ["M9", 37.160, 115.720],
    ["M9", 37.160, 117.720],
    ["M9", 37.160, 119.720],
    ["M9", 37.160, 121.720],
    ["M9", 37.160, 123.720],
    ["M9", 37.160, 125.720],
    ["M9", 31.160, 109.720],
    ["M9", 31.160, 111.720],
    ["M9", 31.160, 113.720],
    ["M9", 31.160, 115.720],
    ["M9", 31.160, 117.720],
    ["M9", 31.160, 119.720],
    ["M9", 31.160, 121.720],
    ["M9", 31.160, 123.720],
    ["M9", 31.160, 125.720],
    ["M9", 91.160, 109.720],
    ["M9", 91.160, 111.720],
    ["M9", 91.160, 113.720],
    ["M9", 91.160, 115.720],
    ["M9", 91.160, 117.720],
    ["M9", 91.160, 119.720],
    ["M9", 91.160, 121.720],
    ["M9", 91.160, 123.720],
    ["M9", 91.160, 125.720],
    ["M9", 85.160, 109.720],
    ["M9", 85.160, 111.720],
    ["M9", 85.160, 113.720],
    ["M9", 85.160, 115.720],
    ["M9", 85.160, 117.720],
    ["M9", 85.160, 119.720],
    ["M9", 85.160, 121.720],
    ["M9", 85.160, 123.720],
    ["M9", 85.160, 125.720],
    ["M9", 145.160, 109.720],
    ["M9", 145.160, 111.720],
    ["M9", 145.160, 113.720],
    ["M9", 145.160, 115.720],
    ["M9", 145.160, 117.720],
    ["M9", 145.160, 119.720],
    ["M9", 145.160, 121.720],
    ["M9", 145.160, 123.720],
    ["M9", 145.160, 125.720],
    ["M9", 139.160, 109.720],
    ["M9", 139.160, 111.720],
    ["M9", 139.160, 113.720],
    ["M9", 139.160, 115.720],
    ["M9", 139.160, 117.720],
    ["M9", 139.160, 119.720],
    ["M9", 139.160, 121.720],
    ["M9", 139.160, 123.720],
    ["M9", 139.160, 125.720],
    ["M9", 133.160, 109.720],
    ["M9", 133.160, 111.720],
    ["M9", 133.160, 113.720],
    ["M9", 133.160, 115.720],
    ["M9", 133.160, 117.720],
    ["M9", 133.160, 119.720],
    ["M9", 133.160, 121.720],
    ["M9", 133.160, 123.720],
    ["M9", 133.160, 125.720],
    ["M9", 193.160, 109.720],
    ["M9", 193.160, 111.720],
    ["M9", 193.160, 113.720],
    ["M9", 193.160, 115.720],
    ["M9", 193.160, 117.720],
    ["M9", 193.160, 119.720],
    ["M9", 193.160, 121.720],
    ["M9", 193.160, 123.720],
    ["M9", 193.160, 125.720],
    ["M9", 187.160, 109.720],
    ["M9", 187.160, 111.720],
    ["M9", 187.160, 113.720],
    ["M9", 187.160, 115.720],
    ["M9", 187.160, 117.720],
    ["M9", 187.160, 119.720],
    ["M9", 187.160, 121.720],
    ["M9", 187.160, 123.720],
    ["M9", 187.160, 125.720],
    ["M9", 181.160, 109.720],
    ["M9", 181.160, 111.720],
    ["M9", 181.160, 113.720],
    ["M9", 181.160, 115.720],
    ["M9", 181.160, 117.720],
    ["M9", 181.160, 119.720],
    ["M9", 181.160, 121.720],
    ["M9", 181.160, 123.720],
    ["M9", 181.160, 125.720],
    ["M9", 241.160, 109.720],
    ["M9", 241.160, 111.720],
    ["M9", 241.160, 113.720],
    ["M9", 241.160, 115.720],
    ["M9", 241.160, 117.720],
    ["M9", 241.160, 119.720],
    ["M9", 241.160, 121.720],
    ["M9", 241.160, 123.720],
    ["M9", 241.160, 125.720],
    ["M9", 235.160, 109.720],
    ["M9", 235.160, 111.720],
    ["M9", 235.160, 113.720],
    ["M9", 235.160, 115.720],
    ["M9", 235.160, 117.720],
    ["M9", 235.160, 119.720],
    ["M9", 235.160, 121.720],
    ["M9", 235.160, 123.720],
    ["M9", 235.160, 125.720],
    ["M9", 19.160, 59.720],
    ["M9", 19.160, 61.720],
    ["M9", 19.160, 63.720],
    ["M9", 19.160, 65.720],
    ["M9", 19.160, 67.720],
    ["M9", 19.160, 69.720],
    ["M9", 19.160, 71.720],
    ["M9", 19.160, 73.720],
    ["M9", 19.160, 75.720],
    ["M9", 13.160, 59.720],
    ["M9", 13.160, 61.720],
    ["M9", 13.160, 63.720],
    ["M9", 13.160, 65.720],
    ["M9", 13.160, 67.720],
    ["M9", 13.160, 69.720],
    ["M9", 13.160, 71.720],
    ["M9", 13.160, 73.720],
    ["M9", 13.160, 75.720],
    ["M9", 7.160, 59.720],
    ["M9", 7.160, 61.720],
    ["M9", 7.160, 63.720],
    ["M9", 7.160, 65.720],
    ["M9", 7.160, 67.720],
    ["M9", 7.160, 69.720],
    ["M9", 7.160, 71.720],
    ["M9", 7.160, 73.720],
    ["M9", 7.160, 75.720],
    ["M9", 67.160, 59.720],
    ["M9", 67.160, 61.720],
    ["M9", 67.160, 63.720],
    ["M9", 67.160, 65.720],
    ["M9", 67.160, 67.720],
    ["M9", 67.160, 69.720],
    ["M9", 67.160, 71.720],
    ["M9", 67.160, 73.720],
    ["M9", 67.160, 75.720],
    ["M9", 61.160, 59.720],
    ["M9", 61.160, 61.720],
    ["M9", 61.160, 63.720],
    ["M9", 61.160, 65.720],
    ["M9", 61.160, 67.720],
    ["M9", 61.160, 69.720],
    ["M9", 61.160, 71.720],
    ["M9", 61.160, 73.720],
    ["M9", 61.160, 75.720],
    ["M9", 121.160, 59.720],
    ["M9", 121.160, 61.720],
    ["M9", 121.160, 63.720],
    ["M9", 121.160, 65.720],
    ["M9", 121.160, 67.720],
    ["M9", 121.160, 69.720],
    ["M9", 121.160, 71.720],
    ["M9", 121.160, 73.720],
    ["M9", 121.160, 75.720],
    ["M9", 115.160, 59.720],
    ["M9", 115.160, 61.720],
    ["M9", 115.160, 63.720],
    ["M9", 115.160, 65.720],
    ["M9", 115.160, 67.720],
    ["M9", 115.160, 69.720],
    ["M9", 115.160, 71.720],
    ["M9", 115.160, 73.720],
    ["M9", 115.160, 75.720],
    ["M9", 109.160, 59.720],
    ["M9", 109.160, 61.720],
    ["M9", 109.160, 63.720],
    ["M9", 109.160, 65.720],
    ["M9", 109.160, 67.720],
    ["M9", 109.160, 69.720],
    ["M9", 109.160, 71.720],
    ["M9", 109.160, 73.720],
    ["M9", 109.160, 75.720],
    ["M9", 169.160, 59.720],
    ["M9", 169.160, 61.720],
    ["M9", 169.160, 63.720],
    ["M9", 169.160, 65.720],
    ["M9", 169.160, 67.720],
    ["M9", 169.160, 69.720],
    ["M9", 169.160, 71.720],
    ["M9", 169.160, 73.720],
    ["M9", 169.160, 75.720],
    ["M9", 163.160, 59.720],
    ["M9", 163.160, 61.720],
    ["M9", 163.160, 63.720],
    ["M9", 163.160, 65.720],
    ["M9", 163.160, 67.720],
    ["M9", 163.160, 69.720],
    ["M9", 163.160, 71.720],
    ["M9", 163.160, 73.720],
    ["M9", 163.160, 75.720],
    ["M9", 157.160, 59.720],
    ["M9", 157.160, 61.720],
    ["M9", 157.160, 63.720],
    ["M9", 157.160, 65.720],
    ["M9", 157.160, 67.720],
    ["M9", 157.160, 69.720],
    ["M9", 157.160, 71.720],
    ["M9", 157.160, 73.720],
    ["M9", 157.160, 75.720],
    ["M9", 217.160, 59.720],
    ["M9", 217.160, 61.720],
    ["M9", 217.160, 63.720],
    ["M9", 217.160, 65.720],
    ["M9", 217.160, 67.720],
    ["M9", 217.160, 69.720],
    ["M9", 217.160, 71.720],
    ["M9", 217.160, 73.720],
    ["M9", 217.160, 75.720],
    ["M9", 211.160, 59.720],
    ["M9", 211.160, 61.720],
    ["M9", 211.160, 63.720],
    ["M9", 211.160, 65.720],
    ["M9", 211.160, 67.720],
    ["M9", 211.160, 69.720],
    ["M9", 211.160, 71.720],
    ["M9", 211.160, 73.720],
    ["M9", 211.160, 75.720],
    ["M9", 43.160, 9.720],
    ["M9", 43.160, 11.720],
    ["M9", 43.160, 13.720],
    ["M9", 43.160, 15.720],
    ["M9", 43.160, 17.720],
    ["M9", 43.160, 19.720],
    ["M9", 43.160, 21.720],
    ["M9", 43.160, 23.720],
    ["M9", 43.160, 25.720],
    ["M9", 37.160, 9.720],
    ["M9", 37.160, 11.720],
    ["M9", 37.160, 13.720],
    ["M9", 37.160, 15.720],
    ["M9", 37.160, 17.720],
    ["M9", 37.160, 19.720],
    ["M9", 37.160, 21.720],
    ["M9", 37.160, 23.720],
    ["M9", 37.160, 25.720],
    ["M9", 31.160, 9.720],
    ["M9", 31.160, 11.720],
    ["M9", 31.160, 13.720],
    ["M9", 31.160, 15.720],
    ["M9", 31.160, 17.720],
    ["M9", 31.160, 19.720],
    ["M9", 31.160, 21.720],
    ["M9", 31.160, 23.720],
    ["M9", 31.160, 25.720],
    ["M9", 91.160, 9.720],
    ["M9", 91.160, 11.720],
    ["M9", 91.160, 13.720],
    ["M9", 91.160, 15.720],
    ["M9", 91.160, 17.720],
    ["M9", 91.160, 19.720],
    ["M9", 91.160, 21.720],
    ["M9", 91.160, 23.720],
    ["M9", 91.160, 25.720],
    ["M9", 85.160, 9.720],
    ["M9", 85.160, 11.720],
    ["M9", 85.160, 13.720],
    ["M9", 85.160, 15.720],
    ["M9", 85.160, 17.720],
    ["M9", 85.160, 19.720],
    ["M9", 85.160, 21.720],
    ["M9", 85.160, 23.720],
    ["M9", 85.160, 25.720],
    ["M9", 145.160, 9.720],
    ["M9", 145.160, 11.720],
    ["M9", 145.160, 13.720],
    ["M9", 145.160, 15.720],
    ["M9", 145.160, 17.720],
    ["M9", 145.160, 19.720],
    ["M9", 145.160, 21.720],
    ["M9", 145.160, 23.720],
    ["M9", 145.160, 25.720],
    ["M9", 139.160, 9.720],
    ["M9", 139.160, 11.720],
    ["M9", 139.160, 13.720],
    ["M9", 139.160, 15.720],
    ["M9", 139.160, 17.720],
    ["M9", 139.160, 19.720],
    ["M9", 139.160, 21.720],
    ["M9", 139.160, 23.720],
    ["M9", 139.160, 25.720],
    ["M9", 133.160, 9.720],
    ["M9", 133.160, 11.720],
    ["M9", 133.160, 13.720],
    ["M9", 133.160, 15.720],
    ["M9", 133.160, 17.720],
    ["M9", 133.160, 19.720],
    ["M9", 133.160, 21.720],
    ["M9", 133.160, 23.720],
    ["M9", 133.160, 25.720],
    ["M9", 193.160, 9.720],
    ["M9", 193.160, 11.720],
    ["M9", 193.160, 13.720],
    ["M9", 193.160, 15.720],
    ["M9", 193.160, 17.720],
    ["M9", 193.160, 19.720],
    ["M9", 193.160, 21.720],
    ["M9", 193.160, 23.720],
    ["M9", 193.160, 25.720],
    ["M9", 187.160, 9.720],
    ["M9", 187.160, 11.720],
    ["M9", 187.160, 13.720],
    ["M9", 187.160, 15.720],
    ["M9", 187.160, 17.720],
    ["M9", 187.160, 19.720],
    ["M9", 187.160, 21.720],
    ["M9", 187.160, 23.720],
    ["M9", 187.160, 25.720],
    ["M9", 181.160, 9.720],
    ["M9", 181.160, 11.720],
    ["M9", 181.160, 13.720],
    ["M9", 181.160, 15.720],
    ["M9", 181.160, 17.720],
    ["M9", 181.160, 19.720],
    ["M9", 181.160, 21.720],
    ["M9", 181.160, 23.720],
    ["M9", 181.160, 25.720],
    ["M9", 241.160, 9.720],
    ["M9", 241.160, 11.720],
    ["M9", 241.160, 13.720],
    ["M9", 241.160, 15.720],
    ["M9", 241.160, 17.720],
    ["M9", 241.160, 19.720],
    ["M9", 241.160, 21.720],
    ["M9", 241.160, 23.720],
    ["M9", 241.160, 25.720],
    ["M9", 235.160, 9.720],
    ["M9", 235.160, 11.720],
    ["M9", 235.160, 13.720],
    ["M9", 235.160, 15.720],
    ["M9", 235.160, 17.720],
    ["M9", 235.160, 19.720],
    ["M9", 235.160, 21.720],
    ["M9", 235.160, 23.720],
    ["M9", 235.160, 25.720],
]
sources.VDD = [
    ["M9", 46.160, 59.720],
    ["M9", 46.160, 61.720],
    ["M9", 46.160, 63.720],
    ["M9", 46.160, 65.720],
    ["M9", 46.160, 67.720],
    ["M9", 46.160, 69.720],
    ["M9", 46.160, 71.720],
    ["M9", 46.160, 73.720],
    ["M9", 46.160, 75.720],
    ["M9", 40.160, 59.720],
    ["M9", 40.160, 61.720],
    ["M9", 40.160, 63.720],
    ["M9", 40.160, 65.720],
    ["M9", 40.160, 67.720],
    ["M9", 40.160, 69.720],
    ["M9", 40.160, 71.720],
    ["M9", 40.160, 73.720],
    ["M9", 40.160, 75.720],
    ["M9", 34.160, 59.720],
    ["M9", 34.160, 61.720],
    ["M9", 34.160, 63.720],
    ["M9", 34.160, 65.720],
    ["M9", 34.160, 67.720],
    ["M9", 34.160, 69.720],
    ["M9", 34.160, 71.720],
    ["M9", 34.160, 73.720],
    ["M9", 34.160, 75.720],
    ["M9", 94.160, 59.720],
    ["M9", 94.160, 61.720],
    ["M9", 94.160, 63.720],
    ["M9", 94.160, 65.720],
    ["M9", 94.160, 67.720],
    ["M9", 94.160, 69.720],
    ["M9", 94.160, 71.720],
    ["M9", 94.160, 73.720],
    ["M9", 94.160, 75.720],
    ["M9", 88.160, 59.720],
    ["M9", 88.160, 61.720],
    ["M9", 88.160, 63.720],
    ["M9", 88.160, 65.720],
    ["M9", 88.160, 67.720],
    ["M9", 88.160, 69.720],
    ["M9", 88.160, 71.720],
    ["M9", 88.160, 73.720],
    ["M9", 88.160, 75.720],
    ["M9", 82.160, 59.720],
    ["M9", 82.160, 61.720],
    ["M9", 82.160, 63.720],
    ["M9", 82.160, 65.720],
    ["M9", 82.160, 67.720],
    ["M9", 82.160, 69.720],
    ["M9", 82.160, 71.720],
    ["M9", 82.160, 73.720],
    ["M9", 82.160, 75.720],
    ["M9", 142.160, 59.720],
    ["M9", 142.160, 61.720],
    ["M9", 142.160, 63.720],
    ["M9", 142.160, 65.720],
    ["M9", 142.160, 67.720],
    ["M9", 142.160, 69.720],
    ["M9", 142.160, 71.720],
    ["M9", 142.160, 73.720],
    ["M9", 142.160, 75.720],
    ["M9", 136.160, 59.720],
    ["M9", 136.160, 61.720],
    ["M9", 136.160, 63.720],
    ["M9", 136.160, 65.720],
    ["M9", 136.160, 67.720],
    ["M9", 136.160, 69.720],
    ["M9", 136.160, 71.720],
    ["M9", 136.160, 73.720],
    ["M9", 136.160, 75.720],
    ["M9", 196.160, 59.720],
    ["M9", 196.160, 61.720],
    ["M9", 196.160, 63.720],
    ["M9", 196.160, 65.720],
    ["M9", 196.160, 67.720],
    ["M9", 196.160, 69.720],
    ["M9", 196.160, 71.720],
    ["M9", 196.160, 73.720],
    ["M9", 196.160, 75.720],
    ["M9", 190.160, 59.720],
    ["M9", 190.160, 61.720],
    ["M9", 190.160, 63.720],
    ["M9", 190.160, 65.720],
    ["M9", 190.160, 67.720],
    ["M9", 190.160, 69.720],
    ["M9", 190.160, 71.720],
    ["M9", 190.160, 73.720],
    ["M9", 190.160, 75.720],
    ["M9", 184.160, 59.720],
    ["M9", 184.160, 61.720],
    ["M9", 184.160, 63.720],
    ["M9", 184.160, 65.720],
    ["M9", 184.160, 67.720],
    ["M9", 184.160, 69.720],
    ["M9", 184.160, 71.720],
    ["M9", 184.160, 73.720],
    ["M9", 184.160, 75.720],
    ["M9", 244.160, 59.720],
    ["M9", 244.160, 61.720],
    ["M9", 244.160, 63.720],
    ["M9", 244.160, 65.720],
    ["M9", 244.160, 67.720],
    ["M9", 244.160, 69.720],
    ["M9", 244.160, 71.720],
    ["M9", 244.160, 73.720],
    ["M9", 244.160, 75.720],
    ["M9", 238.160, 59.720],
    ["M9", 238.160, 61.720],
    ["M9", 238.160, 63.720],
    ["M9", 238.160, 65.720],
    ["M9", 238.160, 67.720],
    ["M9", 238.160, 69.720],
    ["M9", 238.160, 71.720],
    ["M9", 238.160, 73.720],
    ["M9", 238.160, 75.720],
    ["M9", 232.160, 59.720],
    ["M9", 232.160, 61.720],
    ["M9", 232.160, 63.720],
    ["M9", 232.160, 65.720],
    ["M9", 232.160, 67.720],
    ["M9", 232.160, 69.720],
    ["M9", 232.160, 71.720],
    ["M9", 232.160, 73.720],
    ["M9", 232.160, 75.720],
    ["M9", 16.160, 9.720],
    ["M9", 16.160, 11.720],
    ["M9", 16.160, 13.720],
    ["M9", 16.160, 15.720],
    ["M9", 16.160, 17.720],
    ["M9", 16.160, 19.720],
    ["M9", 16.160, 21.720],
    ["M9", 16.160, 23.720],
    ["M9", 16.160, 25.720],
    ["M9", 10.160, 9.720],
    ["M9", 10.160, 11.720],
    ["M9", 10.160, 13.720],
    ["M9", 10.160, 15.720],
    ["M9", 10.160, 17.720],
    ["M9", 10.160, 19.720],
    ["M9", 10.160, 21.720],
    ["M9", 10.160, 23.720],
    ["M9", 10.160, 25.720],
    ["M9", 70.160, 9.720],
    ["M9", 70.160, 11.720],
    ["M9", 70.160, 13.720],
    ["M9", 70.160, 15.720],
    ["M9", 70.160, 17.720],
    ["M9", 70.160, 19.720],
    ["M9", 70.160, 21.720],
    ["M9", 70.160, 23.720],
    ["M9", 70.160, 25.720],
    ["M9", 64.160, 9.720],
    ["M9", 64.160, 11.720],
    ["M9", 64.160, 13.720],
    ["M9", 64.160, 15.720],
    ["M9", 64.160, 17.720],
    ["M9", 64.160, 19.720],
    ["M9", 64.160, 21.720],
    ["M9", 64.160, 23.720],
    ["M9", 64.160, 25.720],
    ["M9", 58.160, 9.720],
    ["M9", 58.160, 11.720],
    ["M9", 58.160, 13.720],
    ["M9", 58.160, 15.720],
    ["M9", 58.160, 17.720],
    ["M9", 58.160, 19.720],
    ["M9", 58.160, 21.720],
    ["M9", 58.160, 23.720],
    ["M9", 58.160, 25.720],
    ["M9", 118.160, 9.720],
    ["M9", 118.160, 11.720],
    ["M9", 118.160, 13.720],
    ["M9", 118.160, 15.720],
    ["M9", 118.160, 17.720],
    ["M9", 118.160, 19.720],
    ["M9", 118.160, 21.720],
    ["M9", 118.160, 23.720],
    ["M9", 118.160, 25.720],
    ["M9", 112.160, 9.720],
    ["M9", 112.160, 11.720],
    ["M9", 112.160, 13.720],
    ["M9", 112.160, 15.720],
    ["M9", 112.160, 17.720],
    ["M9", 112.160, 19.720],
    ["M9", 112.160, 21.720],
    ["M9", 112.160, 23.720],
    ["M9", 112.160, 25.720],
    ["M9", 106.160, 9.720],
    ["M9", 106.160, 11.720],
    ["M9", 106.160, 13.720],
    ["M9", 106.160, 15.720],
    ["M9", 106.160, 17.720],
    ["M9", 106.160, 19.720],
    ["M9", 106.160, 21.720],
    ["M9", 106.160, 23.720],
    ["M9", 106.160, 25.720],
    ["M9", 166.160, 9.720],
    ["M9", 166.160, 11.720],
    ["M9", 166.160, 13.720],
    ["M9", 166.160, 15.720],
    ["M9", 166.160, 17.720],
    ["M9", 166.160, 19.720],
    ["M9", 166.160, 21.720],
    ["M9", 166.160, 23.720],
    ["M9", 166.160, 25.720],
    ["M9", 160.160, 9.720],
    ["M9", 160.160, 11.720],
    ["M9", 160.160, 13.720],
    ["M9", 160.160, 15.720],
    ["M9", 160.160, 17.720],
    ["M9", 160.160, 19.720],
    ["M9", 160.160, 21.720],
    ["M9", 160.160, 23.720],
    ["M9", 160.160, 25.720],
    ["M9", 220.160, 9.720],
    ["M9", 220.160, 11.720],
    ["M9", 220.160, 13.720],
    ["M9", 220.160, 15.720],
    ["M9", 220.160, 17.720],
    ["M9", 220.160, 19.720],
    ["M9", 220.160, 21.720],
    ["M9", 220.160, 23.720],
    ["M9", 220.160, 25.720],
    ["M9", 214.160, 9.720],
    ["M9", 214.160, 11.720],
    ["M9", 214.160, 13.720],
    ["M9", 214.160, 15.720],
    ["M9", 214.160, 17.720],
    ["M9", 214.160, 19.720],
    ["M9", 214.160, 21.720],
    ["M9", 214.160, 23.720],
    ["M9", 214.160, 25.720],
    ["M9", 208.160, 9.720],
    ["M9", 208.160, 11.720],
    ["M9", 208.160, 13.720],
    ["M9", 208.160, 15.720],
    ["M9", 208.160, 17.720],
    ["M9", 208.160, 19.720],
    ["M9", 208.160, 21.720],
    ["M9", 208.160, 23.720],
    ["M9", 208.160, 25.720],
]

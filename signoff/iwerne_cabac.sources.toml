# Bump feed points of the frozen outline, written by flow/pdn_iwerne_cabac.tcl into
# build/iwerne_cabac/power_sources.toml; the power grid stage fails if they differ from this copy.
[power]
sources.VDD_ENH = [
    ["M9", 22.160, 101.080],
    ["M9", 22.160, 103.080],
    ["M9", 22.160, 105.080],
    ["M9", 22.160, 107.080],
    ["M9", 22.160, 109.080],
    ["M9", 22.160, 111.080],
    ["M9", 22.160, 113.080],
    ["M9", 22.160, 115.080],
    ["M9", 22.160, 117.080],
    ["M9", 16.160, 101.080],
    ["M9", 16.160, 103.080],
    ["M9", 16.160, 105.080],
    ["M9", 16.160, 107.080],
    ["M9", 16.160, 109.080],
    ["M9", 16.160, 111.080],
    ["M9", 16.160, 113.080],
    ["M9", 16.160, 115.080],
    ["M9", 16.160, 117.080],
    ["M9", 76.160, 101.080],
    ["M9", 76.160, 103.080],
    ["M9", 76.160, 105.080],
    ["M9", 76.160, 107.080],
    ["M9", 76.160, 109.080],
    ["M9", 76.160, 111.080],
    ["M9", 76.160, 113.080],
    ["M9", 76.160, 115.080],
    ["M9", 76.160, 117.080],
    ["M9", 70.160, 101.080],
    ["M9", 70.160, 103.080],
    ["M9", 70.160, 105.080],
    ["M9", 70.160, 107.080],
    ["M9", 70.160, 109.080],
    ["M9", 70.160, 111.080],
    ["M9", 70.160, 113.080],
    ["M9", 70.160, 115.080],
    ["M9", 70.160, 117.080],
    ["M9", 64.160, 101.080],
    ["M9", 64.160, 103.080],
    ["M9", 64.160, 105.080],
    ["M9", 64.160, 107.080],
    ["M9", 64.160, 109.080],
    ["M9", 64.160, 111.080],
    ["M9", 64.160, 113.080],
    ["M9", 64.160, 115.080],
    ["M9", 64.160, 117.080],
    ["M9", 124.160, 101.080],
    ["M9", 124.160, 103.080],
    ["M9", 124.160, 105.080],
    ["M9", 124.160, 107.080],
    ["M9", 124.160, 109.080],
    ["M9", 124.160, 111.080],
    ["M9", 124.160, 113.080],
    ["M9", 124.160, 115.080],
    ["M9", 124.160, 117.080],
    ["M9", 118.160, 101.080],
    ["M9", 118.160, 103.080],
    ["M9", 118.160, 105.080],
    ["M9", 118.160, 107.080],
    ["M9", 118.160, 109.080],
    ["M9", 118.160, 111.080],
    ["M9", 118.160, 113.080],
    ["M9", 118.160, 115.080],
    ["M9", 118.160, 117.080],
    ["M9", 112.160, 101.080],
    ["M9", 112.160, 103.080],
    ["M9", 112.160, 105.080],
    ["M9", 112.160, 107.080],
    ["M9", 112.160, 109.080],
    ["M9", 112.160, 111.080],
    ["M9", 112.160, 113.080],
    ["M9", 112.160, 115.080],
    ["M9", 112.160, 117.080],
    ["M9", 172.160, 101.080],
    ["M9", 172.160, 103.080],
    ["M9", 172.160, 105.080],
    ["M9", 172.160, 107.080],
    ["M9", 172.160, 109.080],
    ["M9", 172.160, 111.080],
    ["M9", 172.160, 113.080],
    ["M9", 172.160, 115.080],
    ["M9", 172.160, 117.080],
    ["M9", 166.160, 101.080],
    ["M9", 166.160, 103.080],
    ["M9", 166.160, 105.080],
    ["M9", 166.160, 107.080],
    ["M9", 166.160, 109.080],
    ["M9", 166.160, 111.080],
    ["M9", 166.160, 113.080],
    ["M9", 166.160, 115.080],
    ["M9", 166.160, 117.080],
]
sources.VSS = [
    ["M9", 49.160, 101.080],
    ["M9", 49.160, 103.080],
    ["M9", 49.160, 105.080],
    ["M9", 49.160, 107.080],
    ["M9", 49.160, 109.080],
    ["M9", 49.160, 111.080],
    ["M9", 49.160, 113.080],
    ["M9", 49.160, 115.080],
    ["M9", 49.160, 117.080],
    ["M9", 43.160, 101.080],
    ["M9", 43.160, 103.080],
    ["M9", 43.160, 105.080],
    ["M9", 43.160, 107.080],
    ["M9", 43.160, 109.080],
    ["M9", 43.160, 111.080],
    ["M9", 43.160, 113.080],
    ["M9", 43.160, 115.080],
    ["M9", 43.160, 117.080],
    ["M9", 37.160, 101.080],
    ["M9", 37.160, 103.080],
    ["M9", 37.160, 105.080],
    ["M9", 37.160, 107.080],
    ["M9", 37.160, 109.080],
    ["M9", 37.160, 111.080],
    ["M9", 37.160, 113.080],
    ["M9", 37.160, 115.080],
    ["M9", 37.160, 117.080],
    ["M9", 97.160, 101.080],
    ["M9", 97.160, 103.080],
    ["M9", 97.160, 105.080],
    ["M9", 97.160, 107.080],
    ["M9", 97.160, 109.080],
    ["M9", 97.160, 111.080],
    ["M9", 97.160, 113.080],
    ["M9", 97.160, 115.080],
    ["M9", 97.160, 117.080],
    ["M9", 91.160, 101.080],
    ["M9", 91.160, 103.080],
    ["M9", 91.160, 105.080],
    ["M9", 91.160, 107.080],
    ["M9", 91.160, 109.080],
    ["M9", 91.160, 111.080],
    ["M9", 91.160, 113.080],
    ["M9", 91.160, 115.080],
    ["M9", 91.160, 117.080],
    ["M9", 151.160, 101.080],
    ["M9", 151.160, 103.080],
    ["M9", 151.160, 105.080],
    ["M9", 151.160, 107.080],
    ["M9", 151.160, 109.080],
    ["M9", 151.160, 111.080],
    ["M9", 151.160, 113.080],
    ["M9", 151.160, 115.080],
    ["M9", 151.160, 117.080],
    ["M9", 145.160, 101.080],
    ["M9", 145.160, 103.080],
    ["M9", 145.160, 105.080],
    ["M9", 145.160, 107.080],
    ["M9", 145.160, 109.080],
    ["M9", 145.160, 111.080],
    ["M9", 145.160, 113.080],
    ["M9", 145.160, 115.080],
    ["M9", 145.160, 117.080],
    ["M9", 139.160, 101.080],
    ["M9", 139.160, 103.080],
    ["M9", 139.160, 105.080],
    ["M9", 139.160, 107.080],
    ["M9", 139.160, 109.080],
    ["M9", 139.160, 111.080],
    ["M9", 139.160, 113.080],
    ["M9", 139.160, 115.080],
    ["M9", 139.160, 117.080],
    ["M9", 199.160, 101.080],
    ["M9", 199.160, 103.080],
    ["M9", 199.160, 105.080],
    ["M9", 199.160, 107.080],
    ["M9", 199.160, 109.080],
    ["M9", 199.160, 111.080],
    ["M9", 199.160, 113.080],
    ["M9", 199.160, 115.080],
    ["M9", 199.160, 117.080],
    ["M9", 193.160, 101.080],
    ["M9", 193.160, 103.080],
    ["M9", 193.160, 105.080],
    ["M9", 193.160, 107.080],
    ["M9", 193.160, 109.080],
    ["M9", 193.160, 111.080],
    ["M9", 193.160, 113.080],
    ["M9", 193.160, 115.080],
    ["M9", 193.160, 117.080],
    ["M9", 187.160, 101.080],
    ["M9", 187.160, 103.080],
    ["M9", 187.160, 105.080],
    ["M9", 187.160, 107.080],
    ["M9", 187.160, 109.080],
    ["M9", 187.160, 111.080],
    ["M9", 187.160, 113.080],
    ["M9", 187.160, 115.080],
    ["M9", 187.160, 117.080],
    ["M9", 25.160, 51.080],
    ["M9", 25.160, 53.080],
    ["M9", 25.160, 55.080],
    ["M9", 25.160, 57.080],
    ["M9", 25.160, 59.080],
    ["M9", 25.160, 61.080],
    ["M9", 25.160, 63.080],
    ["M9", 25.160, 65.080],
    ["M9", 25.160, 67.080],
    ["M9", 19.160, 51.080],
    ["M9", 19.160, 53.080],
    ["M9", 19.160, 55.080],
    ["M9", 19.160, 57.080],
    ["M9", 19.160, 59.080],
    ["M9", 19.160, 61.080],
    ["M9", 19.160, 63.080],
    ["M9", 19.160, 65.080],
    ["M9", 19.160, 67.080],
    ["M9", 13.160, 51.080],
    ["M9", 13.160, 53.080],
    ["M9", 13.160, 55.080],
    ["M9", 13.160, 57.080],
    ["M9", 13.160, 59.080],
    ["M9", 13.160, 61.080],
    ["M9", 13.160, 63.080],
    ["M9", 13.160, 65.080],
    ["M9", 13.160, 67.080],
    ["M9", 73.160, 51.080],
    ["M9", 73.160, 53.080],
    ["M9", 73.160, 55.080],
    ["M9", 73.160, 57.080],
    ["M9", 73.160, 59.080],
    ["M9", 73.160, 61.080],
    ["M9", 73.160, 63.080],
    ["M9", 73.160, 65.080],
    ["M9", 73.160, 67.080],
    ["M9", 67.160, 51.080],
    ["M9", 67.160, 53.080],
    ["M9", 67.160, 55.080],
    ["M9", 67.160, 57.080],
    ["M9", 67.160, 59.080],
    ["M9", 67.160, 61.080],
    ["M9", 67.160, 63.080],
    ["M9", 67.160, 65.080],
    ["M9", 67.160, 67.080],
    ["M9", 127.160, 51.080],
    ["M9", 127.160, 53.080],
    ["M9", 127.160, 55.080],
    ["M9", 127.160, 57.080],
    ["M9", 127.160, 59.080],
    ["M9", 127.160, 61.080],
    ["M9", 127.160, 63.080],
    ["M9", 127.160, 65.080],
    ["M9", 127.160, 67.080],
    ["M9", 121.160, 51.080],
    ["M9", 121.160, 53.080],
    ["M9", 121.160, 55.080],
    ["M9", 121.160, 57.080],
    ["M9", 121.160, 59.080],
    ["M9", 121.160, 61.080],
    ["M9", 121.160, 63.080],
    ["M9", 121.160, 65.080],
    ["M9", 121.160, 67.080],
    ["M9", 115.160, 51.080],
    ["M9", 115.160, 53.080],
    ["M9", 115.160, 55.080],
    ["M9", 115.160, 57.080],
    ["M9", 115.160, 59.080],
    ["M9", 115.160, 61.080],
    ["M9", 115.160, 63.080],
    ["M9", 115.160, 65.080],
    ["M9", 115.160, 67.080],
    ["M9", 175.160, 51.080],
    ["M9", 175.160, 53.080],
    ["M9", 175.160, 55.080],
    ["M9", 175.160, 57.080],
    ["M9", 175.160, 59.080],
    ["M9", 175.160, 61.080],
    ["M9", 175.160, 63.080],
    ["M9", 175.160, 65.080],
    ["M9", 175.160, 67.080],
    ["M9", 169.160, 51.080],
    ["M9", 169.160, 53.080],
    ["M9", 169.160, 55.080],
    ["M9", 169.160, 57.080],
    ["M9", 169.160, 59.080],
    ["M9", 169.160, 61.080],
    ["M9", 169.160, 63.080],
    ["M9", 169.160, 65.080],
    ["M9", 169.160, 67.080],
    ["M9", 163.160, 51.080],
    ["M9", 163.160, 53.080],
    ["M9", 163.160, 55.080],
    ["M9", 163.160, 57.080],
    ["M9", 163.160, 59.080],
    ["M9", 163.160, 61.080],
    ["M9", 163.160, 63.080],
    ["M9", 163.160, 65.080],
    ["M9", 163.160, 67.080],
    ["M9", 49.160, 2.151],
    ["M9", 49.160, 4.151],
    ["M9", 49.160, 6.151],
    ["M9", 49.160, 8.151],
    ["M9", 49.160, 10.151],
    ["M9", 49.160, 12.151],
    ["M9", 49.160, 14.151],
    ["M9", 49.160, 16.151],
    ["M9", 43.160, 2.151],
    ["M9", 43.160, 4.151],
    ["M9", 43.160, 6.151],
    ["M9", 43.160, 8.151],
    ["M9", 43.160, 10.151],
    ["M9", 43.160, 12.151],
    ["M9", 43.160, 14.151],
    ["M9", 43.160, 16.151],
    ["M9", 37.160, 2.151],
    ["M9", 37.160, 4.151],
    ["M9", 37.160, 6.151],
    ["M9", 37.160, 8.151],
    ["M9", 37.160, 10.151],
    ["M9", 37.160, 12.151],
    ["M9", 37.160, 14.151],
    ["M9", 37.160, 16.151],
    ["M9", 97.160, 2.151],
    ["M9", 97.160, 4.151],
    ["M9", 97.160, 6.151],
    ["M9", 97.160, 8.151],
    ["M9", 97.160, 10.151],
    ["M9", 97.160, 12.151],
    ["M9", 97.160, 14.151],
    ["M9", 97.160, 16.151],
    ["M9", 91.160, 2.151],
    ["M9", 91.160, 4.151],
    ["M9", 91.160, 6.151],
    ["M9", 91.160, 8.151],
    ["M9", 91.160, 10.151],
    ["M9", 91.160, 12.151],
    ["M9", 91.160, 14.151],
    ["M9", 91.160, 16.151],
    ["M9", 151.160, 2.151],
    ["M9", 151.160, 4.151],
    ["M9", 151.160, 6.151],
    ["M9", 151.160, 8.151],
    ["M9", 151.160, 10.151],
    ["M9", 151.160, 12.151],
    ["M9", 151.160, 14.151],
    ["M9", 151.160, 16.151],
    ["M9", 145.160, 2.151],
    ["M9", 145.160, 4.151],
    ["M9", 145.160, 6.151],
    ["M9", 145.160, 8.151],
    ["M9", 145.160, 10.151],
    ["M9", 145.160, 12.151],
    ["M9", 145.160, 14.151],
    ["M9", 145.160, 16.151],
    ["M9", 139.160, 2.151],
    ["M9", 139.160, 4.151],
    ["M9", 139.160, 6.151],
    ["M9", 139.160, 8.151],
    ["M9", 139.160, 10.151],
    ["M9", 139.160, 12.151],
    ["M9", 139.160, 14.151],
    ["M9", 139.160, 16.151],
    ["M9", 199.160, 2.151],
    ["M9", 199.160, 4.151],
    ["M9", 199.160, 6.151],
    ["M9", 199.160, 8.151],
    ["M9", 199.160, 10.151],
    ["M9", 199.160, 12.151],
    ["M9", 199.160, 14.151],
    ["M9", 199.160, 16.151],
    ["M9", 193.160, 2.151],
    ["M9", 193.160, 4.151],
    ["M9", 193.160, 6.151],
    ["M9", 193.160, 8.151],
    ["M9", 193.160, 10.151],
    ["M9", 193.160, 12.151],
    ["M9", 193.160, 14.151],
    ["M9", 193.160, 16.151],
    ["M9", 187.160, 2.151],
    ["M9", 187.160, 4.151],
    ["M9", 187.160, 6.151],
    ["M9", 187.160, 8.151],
    ["M9", 187.160, 10.151],
    ["M9", 187.160, 12.151],
    ["M9", 187.160, 14.151],
    ["M9", 187.160, 16.151],
]
sources.VDD = [
    ["M9", 52.160, 51.080],
    ["M9", 52.160, 53.080],
    ["M9", 52.160, 55.080],
    ["M9", 52.160, 57.080],
    ["M9", 52.160, 59.080],
    ["M9", 52.160, 61.080],
    ["M9", 52.160, 63.080],
    ["M9", 52.160, 65.080],
    ["M9", 52.160, 67.080],
    ["M9", 46.160, 51.080],
    ["M9", 46.160, 53.080],
    ["M9", 46.160, 55.080],
    ["M9", 46.160, 57.080],
    ["M9", 46.160, 59.080],
    ["M9", 46.160, 61.080],
    ["M9", 46.160, 63.080],
    ["M9", 46.160, 65.080],
    ["M9", 46.160, 67.080],
    ["M9", 40.160, 51.080],
    ["M9", 40.160, 53.080],
    ["M9", 40.160, 55.080],
    ["M9", 40.160, 57.080],
    ["M9", 40.160, 59.080],
    ["M9", 40.160, 61.080],
    ["M9", 40.160, 63.080],
    ["M9", 40.160, 65.080],
    ["M9", 40.160, 67.080],
    ["M9", 100.160, 51.080],
    ["M9", 100.160, 53.080],
    ["M9", 100.160, 55.080],
    ["M9", 100.160, 57.080],
    ["M9", 100.160, 59.080],
    ["M9", 100.160, 61.080],
    ["M9", 100.160, 63.080],
    ["M9", 100.160, 65.080],
    ["M9", 100.160, 67.080],
    ["M9", 94.160, 51.080],
    ["M9", 94.160, 53.080],
    ["M9", 94.160, 55.080],
    ["M9", 94.160, 57.080],
    ["M9", 94.160, 59.080],
    ["M9", 94.160, 61.080],
    ["M9", 94.160, 63.080],
    ["M9", 94.160, 65.080],
    ["M9", 94.160, 67.080],
    ["M9", 88.160, 51.080],
    ["M9", 88.160, 53.080],
    ["M9", 88.160, 55.080],
    ["M9", 88.160, 57.080],
    ["M9", 88.160, 59.080],
    ["M9", 88.160, 61.080],
    ["M9", 88.160, 63.080],
    ["M9", 88.160, 65.080],
    ["M9", 88.160, 67.080],
    ["M9", 148.160, 51.080],
    ["M9", 148.160, 53.080],
    ["M9", 148.160, 55.080],
    ["M9", 148.160, 57.080],
    ["M9", 148.160, 59.080],
    ["M9", 148.160, 61.080],
    ["M9", 148.160, 63.080],
    ["M9", 148.160, 65.080],
    ["M9", 148.160, 67.080],
    ["M9", 142.160, 51.080],
    ["M9", 142.160, 53.080],
    ["M9", 142.160, 55.080],
    ["M9", 142.160, 57.080],
    ["M9", 142.160, 59.080],
    ["M9", 142.160, 61.080],
    ["M9", 142.160, 63.080],
    ["M9", 142.160, 65.080],
    ["M9", 142.160, 67.080],
    ["M9", 202.160, 51.080],
    ["M9", 202.160, 53.080],
    ["M9", 202.160, 55.080],
    ["M9", 202.160, 57.080],
    ["M9", 202.160, 59.080],
    ["M9", 202.160, 61.080],
    ["M9", 202.160, 63.080],
    ["M9", 202.160, 65.080],
    ["M9", 202.160, 67.080],
    ["M9", 196.160, 51.080],
    ["M9", 196.160, 53.080],
    ["M9", 196.160, 55.080],
    ["M9", 196.160, 57.080],
    ["M9", 196.160, 59.080],
    ["M9", 196.160, 61.080],
    ["M9", 196.160, 63.080],
    ["M9", 196.160, 65.080],
    ["M9", 196.160, 67.080],
    ["M9", 190.160, 51.080],
    ["M9", 190.160, 53.080],
    ["M9", 190.160, 55.080],
    ["M9", 190.160, 57.080],
    ["M9", 190.160, 59.080],
    ["M9", 190.160, 61.080],
    ["M9", 190.160, 63.080],
    ["M9", 190.160, 65.080],
    ["M9", 190.160, 67.080],
    ["M9", 22.160, 2.151],
    ["M9", 22.160, 4.151],
    ["M9", 22.160, 6.151],
    ["M9", 22.160, 8.151],
    ["M9", 22.160, 10.151],
    ["M9", 22.160, 12.151],
    ["M9", 22.160, 14.151],
    ["M9", 22.160, 16.151],
    ["M9", 16.160, 2.151],
    ["M9", 16.160, 4.151],
    ["M9", 16.160, 6.151],
    ["M9", 16.160, 8.151],
    ["M9", 16.160, 10.151],
    ["M9", 16.160, 12.151],
    ["M9", 16.160, 14.151],
    ["M9", 16.160, 16.151],
    ["M9", 76.160, 2.151],
    ["M9", 76.160, 4.151],
    ["M9", 76.160, 6.151],
    ["M9", 76.160, 8.151],
    ["M9", 76.160, 10.151],
    ["M9", 76.160, 12.151],
    ["M9", 76.160, 14.151],
    ["M9", 76.160, 16.151],
    ["M9", 70.160, 2.151],
    ["M9", 70.160, 4.151],
    ["M9", 70.160, 6.151],
    ["M9", 70.160, 8.151],
    ["M9", 70.160, 10.151],
    ["M9", 70.160, 12.151],
    ["M9", 70.160, 14.151],
    ["M9", 70.160, 16.151],
    ["M9", 64.160, 2.151],
    ["M9", 64.160, 4.151],
    ["M9", 64.160, 6.151],
    ["M9", 64.160, 8.151],
    ["M9", 64.160, 10.151],
    ["M9", 64.160, 12.151],
    ["M9", 64.160, 14.151],
    ["M9", 64.160, 16.151],
    ["M9", 124.160, 2.151],
    ["M9", 124.160, 4.151],
    ["M9", 124.160, 6.151],
    ["M9", 124.160, 8.151],
    ["M9", 124.160, 10.151],
    ["M9", 124.160, 12.151],
    ["M9", 124.160, 14.151],
    ["M9", 124.160, 16.151],
    ["M9", 118.160, 2.151],
    ["M9", 118.160, 4.151],
    ["M9", 118.160, 6.151],
    ["M9", 118.160, 8.151],
    ["M9", 118.160, 10.151],
    ["M9", 118.160, 12.151],
    ["M9", 118.160, 14.151],
    ["M9", 118.160, 16.151],
    ["M9", 112.160, 2.151],
    ["M9", 112.160, 4.151],
    ["M9", 112.160, 6.151],
    ["M9", 112.160, 8.151],
    ["M9", 112.160, 10.151],
    ["M9", 112.160, 12.151],
    ["M9", 112.160, 14.151],
    ["M9", 112.160, 16.151],
    ["M9", 172.160, 2.151],
    ["M9", 172.160, 4.151],
    ["M9", 172.160, 6.151],
    ["M9", 172.160, 8.151],
    ["M9", 172.160, 10.151],
    ["M9", 172.160, 12.151],
    ["M9", 172.160, 14.151],
    ["M9", 172.160, 16.151],
    ["M9", 166.160, 2.151],
    ["M9", 166.160, 4.151],
    ["M9", 166.160, 6.151],
    ["M9", 166.160, 8.151],
    ["M9", 166.160, 10.151],
    ["M9", 166.160, 12.151],
    ["M9", 166.160, 14.151],
    ["M9", 166.160, 16.151],
]

# Bump feed points of the frozen outline, written by flow/pdn_iwerne_cabac.tcl into
# build/iwerne_cabac/power_sources.toml; the power grid stage fails if they differ from this copy.
[power]
sources.VDD_ENH = [
    ["M9", 22.160, 103.240],
    ["M9", 22.160, 105.240],
    ["M9", 22.160, 107.240],
    ["M9", 22.160, 109.240],
    ["M9", 22.160, 111.240],
    ["M9", 22.160, 113.240],
    ["M9", 22.160, 115.240],
    ["M9", 22.160, 117.240],
    ["M9", 22.160, 119.240],
    ["M9", 16.160, 103.240],
    ["M9", 16.160, 105.240],
    ["M9", 16.160, 107.240],
    ["M9", 16.160, 109.240],
    ["M9", 16.160, 111.240],
    ["M9", 16.160, 113.240],
    ["M9", 16.160, 115.240],
    ["M9", 16.160, 117.240],
    ["M9", 16.160, 119.240],
    ["M9", 76.160, 103.240],
    ["M9", 76.160, 105.240],
    ["M9", 76.160, 107.240],
    ["M9", 76.160, 109.240],
    ["M9", 76.160, 111.240],
    ["M9", 76.160, 113.240],
    ["M9", 76.160, 115.240],
    ["M9", 76.160, 117.240],
    ["M9", 76.160, 119.240],
    ["M9", 70.160, 103.240],
    ["M9", 70.160, 105.240],
    ["M9", 70.160, 107.240],
    ["M9", 70.160, 109.240],
    ["M9", 70.160, 111.240],
    ["M9", 70.160, 113.240],
    ["M9", 70.160, 115.240],
    ["M9", 70.160, 117.240],
    ["M9", 70.160, 119.240],
    ["M9", 64.160, 103.240],
    ["M9", 64.160, 105.240],
    ["M9", 64.160, 107.240],
    ["M9", 64.160, 109.240],
    ["M9", 64.160, 111.240],
    ["M9", 64.160, 113.240],
    ["M9", 64.160, 115.240],
    ["M9", 64.160, 117.240],
    ["M9", 64.160, 119.240],
    ["M9", 124.160, 103.240],
    ["M9", 124.160, 105.240],
    ["M9", 124.160, 107.240],
    ["M9", 124.160, 109.240],
    ["M9", 124.160, 111.240],
    ["M9", 124.160, 113.240],
    ["M9", 124.160, 115.240],
    ["M9", 124.160, 117.240],
    ["M9", 124.160, 119.240],
    ["M9", 118.160, 103.240],
    ["M9", 118.160, 105.240],
    ["M9", 118.160, 107.240],
    ["M9", 118.160, 109.240],
    ["M9", 118.160, 111.240],
    ["M9", 118.160, 113.240],
    ["M9", 118.160, 115.240],
    ["M9", 118.160, 117.240],
    ["M9", 118.160, 119.240],
    ["M9", 112.160, 103.240],
    ["M9", 112.160, 105.240],
    ["M9", 112.160, 107.240],
    ["M9", 112.160, 109.240],
    ["M9", 112.160, 111.240],
    ["M9", 112.160, 113.240],
    ["M9", 112.160, 115.240],
    ["M9", 112.160, 117.240],
    ["M9", 112.160, 119.240],
    ["M9", 172.160, 103.240],
    ["M9", 172.160, 105.240],
    ["M9", 172.160, 107.240],
    ["M9", 172.160, 109.240],
    ["M9", 172.160, 111.240],
    ["M9", 172.160, 113.240],
    ["M9", 172.160, 115.240],
    ["M9", 172.160, 117.240],
    ["M9", 172.160, 119.240],
    ["M9", 166.160, 103.240],
    ["M9", 166.160, 105.240],
    ["M9", 166.160, 107.240],
    ["M9", 166.160, 109.240],
    ["M9", 166.160, 111.240],
    ["M9", 166.160, 113.240],
    ["M9", 166.160, 115.240],
    ["M9", 166.160, 117.240],
    ["M9", 166.160, 119.240],
]
sources.VSS = [
    ["M9", 49.160, 103.240],
    ["M9", 49.160, 105.240],
    ["M9", 49.160, 107.240],
    ["M9", 49.160, 109.240],
    ["M9", 49.160, 111.240],
    ["M9", 49.160, 113.240],
    ["M9", 49.160, 115.240],
    ["M9", 49.160, 117.240],
    ["M9", 49.160, 119.240],
    ["M9", 43.160, 103.240],
    ["M9", 43.160, 105.240],
    ["M9", 43.160, 107.240],
    ["M9", 43.160, 109.240],
    ["M9", 43.160, 111.240],
    ["M9", 43.160, 113.240],
    ["M9", 43.160, 115.240],
    ["M9", 43.160, 117.240],
    ["M9", 43.160, 119.240],
    ["M9", 37.160, 103.240],
    ["M9", 37.160, 105.240],
    ["M9", 37.160, 107.240],
    ["M9", 37.160, 109.240],
    ["M9", 37.160, 111.240],
    ["M9", 37.160, 113.240],
    ["M9", 37.160, 115.240],
    ["M9", 37.160, 117.240],
    ["M9", 37.160, 119.240],
    ["M9", 97.160, 103.240],
    ["M9", 97.160, 105.240],
    ["M9", 97.160, 107.240],
    ["M9", 97.160, 109.240],
    ["M9", 97.160, 111.240],
    ["M9", 97.160, 113.240],
    ["M9", 97.160, 115.240],
    ["M9", 97.160, 117.240],
    ["M9", 97.160, 119.240],
    ["M9", 91.160, 103.240],
    ["M9", 91.160, 105.240],
    ["M9", 91.160, 107.240],
    ["M9", 91.160, 109.240],
    ["M9", 91.160, 111.240],
    ["M9", 91.160, 113.240],
    ["M9", 91.160, 115.240],
    ["M9", 91.160, 117.240],
    ["M9", 91.160, 119.240],
    ["M9", 151.160, 103.240],
    ["M9", 151.160, 105.240],
    ["M9", 151.160, 107.240],
    ["M9", 151.160, 109.240],
    ["M9", 151.160, 111.240],
    ["M9", 151.160, 113.240],
    ["M9", 151.160, 115.240],
    ["M9", 151.160, 117.240],
    ["M9", 151.160, 119.240],
    ["M9", 145.160, 103.240],
    ["M9", 145.160, 105.240],
    ["M9", 145.160, 107.240],
    ["M9", 145.160, 109.240],
    ["M9", 145.160, 111.240],
    ["M9", 145.160, 113.240],
    ["M9", 145.160, 115.240],
    ["M9", 145.160, 117.240],
    ["M9", 145.160, 119.240],
    ["M9", 139.160, 103.240],
    ["M9", 139.160, 105.240],
    ["M9", 139.160, 107.240],
    ["M9", 139.160, 109.240],
    ["M9", 139.160, 111.240],
    ["M9", 139.160, 113.240],
    ["M9", 139.160, 115.240],
    ["M9", 139.160, 117.240],
    ["M9", 139.160, 119.240],
    ["M9", 199.160, 103.240],
    ["M9", 199.160, 105.240],
    ["M9", 199.160, 107.240],
    ["M9", 199.160, 109.240],
    ["M9", 199.160, 111.240],
    ["M9", 199.160, 113.240],
    ["M9", 199.160, 115.240],
    ["M9", 199.160, 117.240],
    ["M9", 199.160, 119.240],
    ["M9", 193.160, 103.240],
    ["M9", 193.160, 105.240],
    ["M9", 193.160, 107.240],
    ["M9", 193.160, 109.240],
    ["M9", 193.160, 111.240],
    ["M9", 193.160, 113.240],
    ["M9", 193.160, 115.240],
    ["M9", 193.160, 117.240],
    ["M9", 193.160, 119.240],
    ["M9", 187.160, 103.240],
    ["M9", 187.160, 105.240],
    ["M9", 187.160, 107.240],
    ["M9", 187.160, 109.240],
    ["M9", 187.160, 111.240],
    ["M9", 187.160, 113.240],
    ["M9", 187.160, 115.240],
    ["M9", 187.160, 117.240],
    ["M9", 187.160, 119.240],
    ["M9", 25.160, 53.240],
    ["M9", 25.160, 55.240],
    ["M9", 25.160, 57.240],
    ["M9", 25.160, 59.240],
    ["M9", 25.160, 61.240],
    ["M9", 25.160, 63.240],
    ["M9", 25.160, 65.240],
    ["M9", 25.160, 67.240],
    ["M9", 25.160, 69.240],
    ["M9", 19.160, 53.240],
    ["M9", 19.160, 55.240],
    ["M9", 19.160, 57.240],
    ["M9", 19.160, 59.240],
    ["M9", 19.160, 61.240],
    ["M9", 19.160, 63.240],
    ["M9", 19.160, 65.240],
    ["M9", 19.160, 67.240],
    ["M9", 19.160, 69.240],
    ["M9", 13.160, 53.240],
    ["M9", 13.160, 55.240],
    ["M9", 13.160, 57.240],
    ["M9", 13.160, 59.240],
    ["M9", 13.160, 61.240],
    ["M9", 13.160, 63.240],
    ["M9", 13.160, 65.240],
    ["M9", 13.160, 67.240],
    ["M9", 13.160, 69.240],
    ["M9", 73.160, 53.240],
    ["M9", 73.160, 55.240],
    ["M9", 73.160, 57.240],
    ["M9", 73.160, 59.240],
    ["M9", 73.160, 61.240],
    ["M9", 73.160, 63.240],
    ["M9", 73.160, 65.240],
    ["M9", 73.160, 67.240],
    ["M9", 73.160, 69.240],
    ["M9", 67.160, 53.240],
    ["M9", 67.160, 55.240],
    ["M9", 67.160, 57.240],
    ["M9", 67.160, 59.240],
    ["M9", 67.160, 61.240],
    ["M9", 67.160, 63.240],
    ["M9", 67.160, 65.240],
    ["M9", 67.160, 67.240],
    ["M9", 67.160, 69.240],
    ["M9", 127.160, 53.240],
    ["M9", 127.160, 55.240],
    ["M9", 127.160, 57.240],
    ["M9", 127.160, 59.240],
    ["M9", 127.160, 61.240],
    ["M9", 127.160, 63.240],
    ["M9", 127.160, 65.240],
    ["M9", 127.160, 67.240],
    ["M9", 127.160, 69.240],
    ["M9", 121.160, 53.240],
    ["M9", 121.160, 55.240],
    ["M9", 121.160, 57.240],
    ["M9", 121.160, 59.240],
    ["M9", 121.160, 61.240],
    ["M9", 121.160, 63.240],
    ["M9", 121.160, 65.240],
    ["M9", 121.160, 67.240],
    ["M9", 121.160, 69.240],
    ["M9", 115.160, 53.240],
    ["M9", 115.160, 55.240],
    ["M9", 115.160, 57.240],
    ["M9", 115.160, 59.240],
    ["M9", 115.160, 61.240],
    ["M9", 115.160, 63.240],
    ["M9", 115.160, 65.240],
    ["M9", 115.160, 67.240],
    ["M9", 115.160, 69.240],
    ["M9", 175.160, 53.240],
    ["M9", 175.160, 55.240],
    ["M9", 175.160, 57.240],
    ["M9", 175.160, 59.240],
    ["M9", 175.160, 61.240],
    ["M9", 175.160, 63.240],
    ["M9", 175.160, 65.240],
    ["M9", 175.160, 67.240],
    ["M9", 175.160, 69.240],
    ["M9", 169.160, 53.240],
    ["M9", 169.160, 55.240],
    ["M9", 169.160, 57.240],
    ["M9", 169.160, 59.240],
    ["M9", 169.160, 61.240],
    ["M9", 169.160, 63.240],
    ["M9", 169.160, 65.240],
    ["M9", 169.160, 67.240],
    ["M9", 169.160, 69.240],
    ["M9", 163.160, 53.240],
    ["M9", 163.160, 55.240],
    ["M9", 163.160, 57.240],
    ["M9", 163.160, 59.240],
    ["M9", 163.160, 61.240],
    ["M9", 163.160, 63.240],
    ["M9", 163.160, 65.240],
    ["M9", 163.160, 67.240],
    ["M9", 163.160, 69.240],
    ["M9", 49.160, 3.240],
    ["M9", 49.160, 5.240],
    ["M9", 49.160, 7.240],
    ["M9", 49.160, 9.240],
    ["M9", 49.160, 11.240],
    ["M9", 49.160, 13.240],
    ["M9", 49.160, 15.240],
    ["M9", 49.160, 17.240],
    ["M9", 49.160, 19.240],
    ["M9", 43.160, 3.240],
    ["M9", 43.160, 5.240],
    ["M9", 43.160, 7.240],
    ["M9", 43.160, 9.240],
    ["M9", 43.160, 11.240],
    ["M9", 43.160, 13.240],
    ["M9", 43.160, 15.240],
    ["M9", 43.160, 17.240],
    ["M9", 43.160, 19.240],
    ["M9", 37.160, 3.240],
    ["M9", 37.160, 5.240],
    ["M9", 37.160, 7.240],
    ["M9", 37.160, 9.240],
    ["M9", 37.160, 11.240],
    ["M9", 37.160, 13.240],
    ["M9", 37.160, 15.240],
    ["M9", 37.160, 17.240],
    ["M9", 37.160, 19.240],
    ["M9", 97.160, 3.240],
    ["M9", 97.160, 5.240],
    ["M9", 97.160, 7.240],
    ["M9", 97.160, 9.240],
    ["M9", 97.160, 11.240],
    ["M9", 97.160, 13.240],
    ["M9", 97.160, 15.240],
    ["M9", 97.160, 17.240],
    ["M9", 97.160, 19.240],
    ["M9", 91.160, 3.240],
    ["M9", 91.160, 5.240],
    ["M9", 91.160, 7.240],
    ["M9", 91.160, 9.240],
    ["M9", 91.160, 11.240],
    ["M9", 91.160, 13.240],
    ["M9", 91.160, 15.240],
    ["M9", 91.160, 17.240],
    ["M9", 91.160, 19.240],
    ["M9", 151.160, 3.240],
    ["M9", 151.160, 5.240],
    ["M9", 151.160, 7.240],
    ["M9", 151.160, 9.240],
    ["M9", 151.160, 11.240],
    ["M9", 151.160, 13.240],
    ["M9", 151.160, 15.240],
    ["M9", 151.160, 17.240],
    ["M9", 151.160, 19.240],
    ["M9", 145.160, 3.240],
    ["M9", 145.160, 5.240],
    ["M9", 145.160, 7.240],
    ["M9", 145.160, 9.240],
    ["M9", 145.160, 11.240],
    ["M9", 145.160, 13.240],
    ["M9", 145.160, 15.240],
    ["M9", 145.160, 17.240],
    ["M9", 145.160, 19.240],
    ["M9", 139.160, 3.240],
    ["M9", 139.160, 5.240],
    ["M9", 139.160, 7.240],
    ["M9", 139.160, 9.240],
    ["M9", 139.160, 11.240],
    ["M9", 139.160, 13.240],
    ["M9", 139.160, 15.240],
    ["M9", 139.160, 17.240],
    ["M9", 139.160, 19.240],
    ["M9", 199.160, 3.240],
    ["M9", 199.160, 5.240],
    ["M9", 199.160, 7.240],
    ["M9", 199.160, 9.240],
    ["M9", 199.160, 11.240],
    ["M9", 199.160, 13.240],
    ["M9", 199.160, 15.240],
    ["M9", 199.160, 17.240],
    ["M9", 199.160, 19.240],
    ["M9", 193.160, 3.240],
    ["M9", 193.160, 5.240],
    ["M9", 193.160, 7.240],
    ["M9", 193.160, 9.240],
    ["M9", 193.160, 11.240],
    ["M9", 193.160, 13.240],
    ["M9", 193.160, 15.240],
    ["M9", 193.160, 17.240],
    ["M9", 193.160, 19.240],
    ["M9", 187.160, 3.240],
    ["M9", 187.160, 5.240],
    ["M9", 187.160, 7.240],
    ["M9", 187.160, 9.240],
    ["M9", 187.160, 11.240],
    ["M9", 187.160, 13.240],
    ["M9", 187.160, 15.240],
    ["M9", 187.160, 17.240],
    ["M9", 187.160, 19.240],
]
sources.VDD = [
    ["M9", 52.160, 53.240],
    ["M9", 52.160, 55.240],
    ["M9", 52.160, 57.240],
    ["M9", 52.160, 59.240],
    ["M9", 52.160, 61.240],
    ["M9", 52.160, 63.240],
    ["M9", 52.160, 65.240],
    ["M9", 52.160, 67.240],
    ["M9", 52.160, 69.240],
    ["M9", 46.160, 53.240],
    ["M9", 46.160, 55.240],
    ["M9", 46.160, 57.240],
    ["M9", 46.160, 59.240],
    ["M9", 46.160, 61.240],
    ["M9", 46.160, 63.240],
    ["M9", 46.160, 65.240],
    ["M9", 46.160, 67.240],
    ["M9", 46.160, 69.240],
    ["M9", 40.160, 53.240],
    ["M9", 40.160, 55.240],
    ["M9", 40.160, 57.240],
    ["M9", 40.160, 59.240],
    ["M9", 40.160, 61.240],
    ["M9", 40.160, 63.240],
    ["M9", 40.160, 65.240],
    ["M9", 40.160, 67.240],
    ["M9", 40.160, 69.240],
    ["M9", 100.160, 53.240],
    ["M9", 100.160, 55.240],
    ["M9", 100.160, 57.240],
    ["M9", 100.160, 59.240],
    ["M9", 100.160, 61.240],
    ["M9", 100.160, 63.240],
    ["M9", 100.160, 65.240],
    ["M9", 100.160, 67.240],
    ["M9", 100.160, 69.240],
    ["M9", 94.160, 53.240],
    ["M9", 94.160, 55.240],
    ["M9", 94.160, 57.240],
    ["M9", 94.160, 59.240],
    ["M9", 94.160, 61.240],
    ["M9", 94.160, 63.240],
    ["M9", 94.160, 65.240],
    ["M9", 94.160, 67.240],
    ["M9", 94.160, 69.240],
    ["M9", 88.160, 53.240],
    ["M9", 88.160, 55.240],
    ["M9", 88.160, 57.240],
    ["M9", 88.160, 59.240],
    ["M9", 88.160, 61.240],
    ["M9", 88.160, 63.240],
    ["M9", 88.160, 65.240],
    ["M9", 88.160, 67.240],
    ["M9", 88.160, 69.240],
    ["M9", 148.160, 53.240],
    ["M9", 148.160, 55.240],
    ["M9", 148.160, 57.240],
    ["M9", 148.160, 59.240],
    ["M9", 148.160, 61.240],
    ["M9", 148.160, 63.240],
    ["M9", 148.160, 65.240],
    ["M9", 148.160, 67.240],
    ["M9", 148.160, 69.240],
    ["M9", 142.160, 53.240],
    ["M9", 142.160, 55.240],
    ["M9", 142.160, 57.240],
    ["M9", 142.160, 59.240],
    ["M9", 142.160, 61.240],
    ["M9", 142.160, 63.240],
    ["M9", 142.160, 65.240],
    ["M9", 142.160, 67.240],
    ["M9", 142.160, 69.240],
    ["M9", 202.160, 53.240],
    ["M9", 202.160, 55.240],
    ["M9", 202.160, 57.240],
    ["M9", 202.160, 59.240],
    ["M9", 202.160, 61.240],
    ["M9", 202.160, 63.240],
    ["M9", 202.160, 65.240],
    ["M9", 202.160, 67.240],
    ["M9", 202.160, 69.240],
    ["M9", 196.160, 53.240],
    ["M9", 196.160, 55.240],
    ["M9", 196.160, 57.240],
    ["M9", 196.160, 59.240],
    ["M9", 196.160, 61.240],
    ["M9", 196.160, 63.240],
    ["M9", 196.160, 65.240],
    ["M9", 196.160, 67.240],
    ["M9", 196.160, 69.240],
    ["M9", 190.160, 53.240],
    ["M9", 190.160, 55.240],
    ["M9", 190.160, 57.240],
    ["M9", 190.160, 59.240],
    ["M9", 190.160, 61.240],
    ["M9", 190.160, 63.240],
    ["M9", 190.160, 65.240],
    ["M9", 190.160, 67.240],
    ["M9", 190.160, 69.240],
    ["M9", 22.160, 3.240],
    ["M9", 22.160, 5.240],
    ["M9", 22.160, 7.240],
    ["M9", 22.160, 9.240],
    ["M9", 22.160, 11.240],
    ["M9", 22.160, 13.240],
    ["M9", 22.160, 15.240],
    ["M9", 22.160, 17.240],
    ["M9", 22.160, 19.240],
    ["M9", 16.160, 3.240],
    ["M9", 16.160, 5.240],
    ["M9", 16.160, 7.240],
    ["M9", 16.160, 9.240],
    ["M9", 16.160, 11.240],
    ["M9", 16.160, 13.240],
    ["M9", 16.160, 15.240],
    ["M9", 16.160, 17.240],
    ["M9", 16.160, 19.240],
    ["M9", 76.160, 3.240],
    ["M9", 76.160, 5.240],
    ["M9", 76.160, 7.240],
    ["M9", 76.160, 9.240],
    ["M9", 76.160, 11.240],
    ["M9", 76.160, 13.240],
    ["M9", 76.160, 15.240],
    ["M9", 76.160, 17.240],
    ["M9", 76.160, 19.240],
    ["M9", 70.160, 3.240],
    ["M9", 70.160, 5.240],
    ["M9", 70.160, 7.240],
    ["M9", 70.160, 9.240],
    ["M9", 70.160, 11.240],
    ["M9", 70.160, 13.240],
    ["M9", 70.160, 15.240],
    ["M9", 70.160, 17.240],
    ["M9", 70.160, 19.240],
    ["M9", 64.160, 3.240],
    ["M9", 64.160, 5.240],
    ["M9", 64.160, 7.240],
    ["M9", 64.160, 9.240],
    ["M9", 64.160, 11.240],
    ["M9", 64.160, 13.240],
    ["M9", 64.160, 15.240],
    ["M9", 64.160, 17.240],
    ["M9", 64.160, 19.240],
    ["M9", 124.160, 3.240],
    ["M9", 124.160, 5.240],
    ["M9", 124.160, 7.240],
    ["M9", 124.160, 9.240],
    ["M9", 124.160, 11.240],
    ["M9", 124.160, 13.240],
    ["M9", 124.160, 15.240],
    ["M9", 124.160, 17.240],
    ["M9", 124.160, 19.240],
    ["M9", 118.160, 3.240],
    ["M9", 118.160, 5.240],
    ["M9", 118.160, 7.240],
    ["M9", 118.160, 9.240],
    ["M9", 118.160, 11.240],
    ["M9", 118.160, 13.240],
    ["M9", 118.160, 15.240],
    ["M9", 118.160, 17.240],
    ["M9", 118.160, 19.240],
    ["M9", 112.160, 3.240],
    ["M9", 112.160, 5.240],
    ["M9", 112.160, 7.240],
    ["M9", 112.160, 9.240],
    ["M9", 112.160, 11.240],
    ["M9", 112.160, 13.240],
    ["M9", 112.160, 15.240],
    ["M9", 112.160, 17.240],
    ["M9", 112.160, 19.240],
    ["M9", 172.160, 3.240],
    ["M9", 172.160, 5.240],
    ["M9", 172.160, 7.240],
    ["M9", 172.160, 9.240],
    ["M9", 172.160, 11.240],
    ["M9", 172.160, 13.240],
    ["M9", 172.160, 15.240],
    ["M9", 172.160, 17.240],
    ["M9", 172.160, 19.240],
    ["M9", 166.160, 3.240],
    ["M9", 166.160, 5.240],
    ["M9", 166.160, 7.240],
    ["M9", 166.160, 9.240],
    ["M9", 166.160, 11.240],
    ["M9", 166.160, 13.240],
    ["M9", 166.160, 15.240],
    ["M9", 166.160, 17.240],
    ["M9", 166.160, 19.240],
]

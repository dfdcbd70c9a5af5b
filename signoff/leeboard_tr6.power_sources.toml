# Bump feed points of the leeboard_tr6 power grid, written by flow/pdn.tcl (make pdn LEVEL=leeboard_tr6); make signoff fails when they differ from the grid's.
[power]
sources.VDD = [
  ["M9", 15.080, 24.110],
  ["M9", 15.080, 30.110],
  ["M9", 15.080, 36.110],
  ["M9", 7.080, 24.110],
  ["M9", 7.080, 30.110],
  ["M9", 7.080, 36.110],
  ["M9", 15.080, 74.110],
  ["M9", 15.080, 80.110],
  ["M9", 15.080, 86.110],
  ["M9", 7.080, 74.110],
  ["M9", 7.080, 80.110],
  ["M9", 7.080, 86.110],
  ["M9", 15.080, 124.110],
  ["M9", 15.080, 130.110],
  ["M9", 15.080, 136.110],
  ["M9", 7.080, 124.110],
  ["M9", 7.080, 130.110],
  ["M9", 7.080, 136.110],
  ["M9", 15.080, 174.110],
  ["M9", 15.080, 180.110],
  ["M9", 7.080, 174.110],
  ["M9", 7.080, 180.110],
  ["M9", 63.080, 24.110],
  ["M9", 63.080, 30.110],
  ["M9", 63.080, 36.110],
  ["M9", 55.080, 24.110],
  ["M9", 55.080, 30.110],
  ["M9", 55.080, 36.110],
  ["M9", 63.080, 74.110],
  ["M9", 63.080, 80.110],
  ["M9", 63.080, 86.110],
  ["M9", 55.080, 74.110],
  ["M9", 55.080, 80.110],
  ["M9", 55.080, 86.110],
  ["M9", 63.080, 124.110],
  ["M9", 63.080, 130.110],
  ["M9", 63.080, 136.110],
  ["M9", 55.080, 124.110],
  ["M9", 55.080, 130.110],
  ["M9", 55.080, 136.110],
  ["M9", 63.080, 174.110],
  ["M9", 63.080, 180.110],
  ["M9", 55.080, 174.110],
  ["M9", 55.080, 180.110],
  ["M9", 111.080, 24.110],
  ["M9", 111.080, 30.110],
  ["M9", 111.080, 36.110],
  ["M9", 103.080, 24.110],
  ["M9", 103.080, 30.110],
  ["M9", 103.080, 36.110],
  ["M9", 111.080, 74.110],
  ["M9", 111.080, 80.110],
  ["M9", 111.080, 86.110],
  ["M9", 103.080, 74.110],
  ["M9", 103.080, 80.110],
  ["M9", 103.080, 86.110],
  ["M9", 111.080, 124.110],
  ["M9", 111.080, 130.110],
  ["M9", 111.080, 136.110],
  ["M9", 103.080, 124.110],
  ["M9", 103.080, 130.110],
  ["M9", 103.080, 136.110],
  ["M9", 111.080, 174.110],
  ["M9", 111.080, 180.110],
  ["M9", 103.080, 174.110],
  ["M9", 103.080, 180.110],
  ["M9", 159.080, 24.110],
  ["M9", 159.080, 30.110],
  ["M9", 159.080, 36.110],
  ["M9", 151.080, 24.110],
  ["M9", 151.080, 30.110],
  ["M9", 151.080, 36.110],
  ["M9", 159.080, 74.110],
  ["M9", 159.080, 80.110],
  ["M9", 159.080, 86.110],
  ["M9", 151.080, 74.110],
  ["M9", 151.080, 80.110],
  ["M9", 151.080, 86.110],
  ["M9", 159.080, 124.110],
  ["M9", 159.080, 130.110],
  ["M9", 159.080, 136.110],
  ["M9", 151.080, 124.110],
  ["M9", 151.080, 130.110],
  ["M9", 151.080, 136.110],
  ["M9", 159.080, 174.110],
  ["M9", 159.080, 180.110],
  ["M9", 151.080, 174.110],
  ["M9", 151.080, 180.110],
  ["M9", 215.080, 24.110],
  ["M9", 215.080, 30.110],
  ["M9", 215.080, 36.110],
  ["M9", 207.080, 24.110],
  ["M9", 207.080, 30.110],
  ["M9", 207.080, 36.110],
  ["M9", 215.080, 74.110],
  ["M9", 215.080, 80.110],
  ["M9", 215.080, 86.110],
  ["M9", 207.080, 74.110],
  ["M9", 207.080, 80.110],
  ["M9", 207.080, 86.110],
  ["M9", 215.080, 124.110],
  ["M9", 215.080, 130.110],
  ["M9", 215.080, 136.110],
  ["M9", 207.080, 124.110],
  ["M9", 207.080, 130.110],
  ["M9", 207.080, 136.110],
  ["M9", 215.080, 174.110],
  ["M9", 215.080, 180.110],
  ["M9", 207.080, 174.110],
  ["M9", 207.080, 180.110]
]
sources.VSS = [
  ["M9", 35.080, 5.110],
  ["M9", 35.080, 11.110],
  ["M9", 27.080, 5.110],
  ["M9", 27.080, 11.110],
  ["M9", 35.080, 49.110],
  ["M9", 35.080, 55.110],
  ["M9", 35.080, 61.110],
  ["M9", 27.080, 49.110],
  ["M9", 27.080, 55.110],
  ["M9", 27.080, 61.110],
  ["M9", 35.080, 99.110],
  ["M9", 35.080, 105.110],
  ["M9", 35.080, 111.110],
  ["M9", 27.080, 99.110],
  ["M9", 27.080, 105.110],
  ["M9", 27.080, 111.110],
  ["M9", 35.080, 149.110],
  ["M9", 35.080, 155.110],
  ["M9", 35.080, 161.110],
  ["M9", 27.080, 149.110],
  ["M9", 27.080, 155.110],
  ["M9", 27.080, 161.110],
  ["M9", 83.080, 5.110],
  ["M9", 83.080, 11.110],
  ["M9", 75.080, 5.110],
  ["M9", 75.080, 11.110],
  ["M9", 83.080, 49.110],
  ["M9", 83.080, 55.110],
  ["M9", 83.080, 61.110],
  ["M9", 75.080, 49.110],
  ["M9", 75.080, 55.110],
  ["M9", 75.080, 61.110],
  ["M9", 83.080, 99.110],
  ["M9", 83.080, 105.110],
  ["M9", 83.080, 111.110],
  ["M9", 75.080, 99.110],
  ["M9", 75.080, 105.110],
  ["M9", 75.080, 111.110],
  ["M9", 83.080, 149.110],
  ["M9", 83.080, 155.110],
  ["M9", 83.080, 161.110],
  ["M9", 75.080, 149.110],
  ["M9", 75.080, 155.110],
  ["M9", 75.080, 161.110],
  ["M9", 139.080, 5.110],
  ["M9", 139.080, 11.110],
  ["M9", 131.080, 5.110],
  ["M9", 131.080, 11.110],
  ["M9", 139.080, 49.110],
  ["M9", 139.080, 55.110],
  ["M9", 139.080, 61.110],
  ["M9", 131.080, 49.110],
  ["M9", 131.080, 55.110],
  ["M9", 131.080, 61.110],
  ["M9", 139.080, 99.110],
  ["M9", 139.080, 105.110],
  ["M9", 139.080, 111.110],
  ["M9", 131.080, 99.110],
  ["M9", 131.080, 105.110],
  ["M9", 131.080, 111.110],
  ["M9", 139.080, 149.110],
  ["M9", 139.080, 155.110],
  ["M9", 139.080, 161.110],
  ["M9", 131.080, 149.110],
  ["M9", 131.080, 155.110],
  ["M9", 131.080, 161.110],
  ["M9", 187.080, 5.110],
  ["M9", 187.080, 11.110],
  ["M9", 179.080, 5.110],
  ["M9", 179.080, 11.110],
  ["M9", 187.080, 49.110],
  ["M9", 187.080, 55.110],
  ["M9", 187.080, 61.110],
  ["M9", 179.080, 49.110],
  ["M9", 179.080, 55.110],
  ["M9", 179.080, 61.110],
  ["M9", 187.080, 99.110],
  ["M9", 187.080, 105.110],
  ["M9", 187.080, 111.110],
  ["M9", 179.080, 99.110],
  ["M9", 179.080, 105.110],
  ["M9", 179.080, 111.110],
  ["M9", 187.080, 149.110],
  ["M9", 187.080, 155.110],
  ["M9", 187.080, 161.110],
  ["M9", 179.080, 149.110],
  ["M9", 179.080, 155.110],
  ["M9", 179.080, 161.110],
  ["M9", 235.080, 5.110],
  ["M9", 235.080, 11.110],
  ["M9", 227.080, 5.110],
  ["M9", 227.080, 11.110],
  ["M9", 235.080, 49.110],
  ["M9", 235.080, 55.110],
  ["M9", 235.080, 61.110],
  ["M9", 227.080, 49.110],
  ["M9", 227.080, 55.110],
  ["M9", 227.080, 61.110],
  ["M9", 235.080, 99.110],
  ["M9", 235.080, 105.110],
  ["M9", 235.080, 111.110],
  ["M9", 227.080, 99.110],
  ["M9", 227.080, 105.110],
  ["M9", 227.080, 111.110],
  ["M9", 235.080, 149.110],
  ["M9", 235.080, 155.110],
  ["M9", 235.080, 161.110],
  ["M9", 227.080, 149.110],
  ["M9", 227.080, 155.110],
  ["M9", 227.080, 161.110]
]

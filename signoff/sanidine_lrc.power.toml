# Supply sources of the top, written by the power-grid stage of the layout flow
[power]
sources.VDD = [
  ["M9", 29.75, 29.75],
  ["M9", 29.75, 23.5],
  ["M9", 29.75, 17.25],
  ["M9", 17.25, 29.75],
  ["M9", 17.25, 23.5],
  ["M9", 17.25, 17.25],
  ["M9", 25, 29.75],
  ["M9", 25, 23.5],
  ["M9", 25, 17.25],
  ["M9", 29.75, 129.75],
  ["M9", 29.75, 123.5],
  ["M9", 29.75, 117.25],
  ["M9", 17.25, 129.75],
  ["M9", 17.25, 123.5],
  ["M9", 17.25, 117.25],
  ["M9", 25, 129.75],
  ["M9", 25, 123.5],
  ["M9", 25, 117.25],
  ["M9", 29.75, 229.75],
  ["M9", 29.75, 223.5],
  ["M9", 29.75, 217.25],
  ["M9", 17.25, 229.75],
  ["M9", 17.25, 223.5],
  ["M9", 17.25, 217.25],
  ["M9", 25, 229.75],
  ["M9", 25, 223.5],
  ["M9", 25, 217.25],
  ["M9", 79.75, 79.75],
  ["M9", 79.75, 73.5],
  ["M9", 79.75, 67.25],
  ["M9", 67.25, 79.75],
  ["M9", 67.25, 73.5],
  ["M9", 67.25, 67.25],
  ["M9", 75, 79.75],
  ["M9", 75, 73.5],
  ["M9", 75, 67.25],
  ["M9", 79.75, 179.75],
  ["M9", 79.75, 173.5],
  ["M9", 79.75, 167.25],
  ["M9", 67.25, 179.75],
  ["M9", 67.25, 173.5],
  ["M9", 67.25, 167.25],
  ["M9", 75, 179.75],
  ["M9", 75, 173.5],
  ["M9", 75, 167.25],
  ["M9", 79.75, 279.75],
  ["M9", 79.75, 273.5],
  ["M9", 79.75, 267.25],
  ["M9", 67.25, 279.75],
  ["M9", 67.25, 273.5],
  ["M9", 67.25, 267.25],
  ["M9", 75, 279.75],
  ["M9", 75, 273.5],
  ["M9", 75, 267.25],
  ["M9", 129.75, 29.75],
  ["M9", 129.75, 23.5],
  ["M9", 129.75, 17.25],
  ["M9", 117.25, 29.75],
  ["M9", 117.25, 23.5],
  ["M9", 117.25, 17.25],
  ["M9", 125, 29.75],
  ["M9", 125, 23.5],
  ["M9", 125, 17.25],
  ["M9", 129.75, 129.75],
  ["M9", 129.75, 123.5],
  ["M9", 129.75, 117.25],
  ["M9", 117.25, 129.75],
  ["M9", 117.25, 123.5],
  ["M9", 117.25, 117.25],
  ["M9", 125, 129.75],
  ["M9", 125, 123.5],
  ["M9", 125, 117.25],
  ["M9", 129.75, 229.75],
  ["M9", 129.75, 223.5],
  ["M9", 129.75, 217.25],
  ["M9", 117.25, 229.75],
  ["M9", 117.25, 223.5],
  ["M9", 117.25, 217.25],
  ["M9", 125, 229.75],
  ["M9", 125, 223.5],
  ["M9", 125, 217.25],
  ["M9", 179.75, 79.75],
  ["M9", 179.75, 73.5],
  ["M9", 179.75, 67.25],
  ["M9", 167.25, 79.75],
  ["M9", 167.25, 73.5],
  ["M9", 167.25, 67.25],
  ["M9", 175, 79.75],
  ["M9", 175, 73.5],
  ["M9", 175, 67.25],
  ["M9", 179.75, 179.75],
  ["M9", 179.75, 173.5],
  ["M9", 179.75, 167.25],
  ["M9", 167.25, 179.75],
  ["M9", 167.25, 173.5],
  ["M9", 167.25, 167.25],
  ["M9", 175, 179.75],
  ["M9", 175, 173.5],
  ["M9", 175, 167.25],
  ["M9", 179.75, 279.75],
  ["M9", 179.75, 273.5],
  ["M9", 179.75, 267.25],
  ["M9", 167.25, 279.75],
  ["M9", 167.25, 273.5],
  ["M9", 167.25, 267.25],
  ["M9", 175, 279.75],
  ["M9", 175, 273.5],
  ["M9", 175, 267.25],
  ["M9", 229.75, 29.75],
  ["M9", 229.75, 23.5],
  ["M9", 229.75, 17.25],
  ["M9", 217.25, 29.75],
  ["M9", 217.25, 23.5],
  ["M9", 217.25, 17.25],
  ["M9", 225, 29.75],
  ["M9", 225, 23.5],
  ["M9", 225, 17.25],
  ["M9", 229.75, 129.75],
  ["M9", 229.75, 123.5],
  ["M9", 229.75, 117.25],
  ["M9", 217.25, 129.75],
  ["M9", 217.25, 123.5],
  ["M9", 217.25, 117.25],
  ["M9", 225, 129.75],
  ["M9", 225, 123.5],
  ["M9", 225, 117.25],
  ["M9", 229.75, 229.75],
  ["M9", 229.75, 223.5],
  ["M9", 229.75, 217.25],
  ["M9", 217.25, 229.75],
  ["M9", 217.25, 223.5],
  ["M9", 217.25, 217.25],
  ["M9", 225, 229.75],
  ["M9", 225, 223.5],
  ["M9", 225, 217.25],
  ["M9", 279.75, 79.75],
  ["M9", 279.75, 73.5],
  ["M9", 279.75, 67.25],
  ["M9", 267.25, 79.75],
  ["M9", 267.25, 73.5],
  ["M9", 267.25, 67.25],
  ["M9", 275, 79.75],
  ["M9", 275, 73.5],
  ["M9", 275, 67.25],
  ["M9", 279.75, 179.75],
  ["M9", 279.75, 173.5],
  ["M9", 279.75, 167.25],
  ["M9", 267.25, 179.75],
  ["M9", 267.25, 173.5],
  ["M9", 267.25, 167.25],
  ["M9", 275, 179.75],
  ["M9", 275, 173.5],
  ["M9", 275, 167.25],
  ["M9", 279.75, 279.75],
  ["M9", 279.75, 273.5],
  ["M9", 279.75, 267.25],
  ["M9", 267.25, 279.75],
  ["M9", 267.25, 273.5],
  ["M9", 267.25, 267.25],
  ["M9", 275, 279.75],
  ["M9", 275, 273.5],
  ["M9", 275, 267.25],
  ["M9", 329.75, 29.75],
  ["M9", 329.75, 23.5],
  ["M9", 329.75, 17.25],
  ["M9", 317.25, 29.75],
  ["M9", 317.25, 23.5],
  ["M9", 317.25, 17.25],
  ["M9", 325, 29.75],
  ["M9", 325, 23.5],
  ["M9", 325, 17.25],
  ["M9", 329.75, 129.75],
  ["M9", 329.75, 123.5],
  ["M9", 329.75, 117.25],
  ["M9", 317.25, 129.75],
  ["M9", 317.25, 123.5],
  ["M9", 317.25, 117.25],
  ["M9", 325, 129.75],
  ["M9", 325, 123.5],
  ["M9", 325, 117.25],
  ["M9", 329.75, 229.75],
  ["M9", 329.75, 223.5],
  ["M9", 329.75, 217.25],
  ["M9", 317.25, 229.75],
  ["M9", 317.25, 223.5],
  ["M9", 317.25, 217.25],
  ["M9", 325, 229.75],
  ["M9", 325, 223.5],
  ["M9", 325, 217.25],
  ["M9", 379.75, 79.75],
  ["M9", 379.75, 73.5],
  ["M9", 379.75, 67.25],
  ["M9", 367.25, 79.75],
  ["M9", 367.25, 73.5],
  ["M9", 367.25, 67.25],
  ["M9", 375, 79.75],
  ["M9", 375, 73.5],
  ["M9", 375, 67.25],
  ["M9", 379.75, 179.75],
  ["M9", 379.75, 173.5],
  ["M9", 379.75, 167.25],
  ["M9", 367.25, 179.75],
  ["M9", 367.25, 173.5],
  ["M9", 367.25, 167.25],
  ["M9", 375, 179.75],
  ["M9", 375, 173.5],
  ["M9", 375, 167.25],
  ["M9", 379.75, 279.75],
  ["M9", 379.75, 273.5],
  ["M9", 379.75, 267.25],
  ["M9", 367.25, 279.75],
  ["M9", 367.25, 273.5],
  ["M9", 367.25, 267.25],
  ["M9", 375, 279.75],
  ["M9", 375, 273.5],
  ["M9", 375, 267.25],
  ["M9", 429.75, 29.75],
  ["M9", 429.75, 23.5],
  ["M9", 429.75, 17.25],
  ["M9", 417.25, 29.75],
  ["M9", 417.25, 23.5],
  ["M9", 417.25, 17.25],
  ["M9", 425, 29.75],
  ["M9", 425, 23.5],
  ["M9", 425, 17.25],
  ["M9", 429.75, 129.75],
  ["M9", 429.75, 123.5],
  ["M9", 429.75, 117.25],
  ["M9", 417.25, 129.75],
  ["M9", 417.25, 123.5],
  ["M9", 417.25, 117.25],
  ["M9", 425, 129.75],
  ["M9", 425, 123.5],
  ["M9", 425, 117.25],
  ["M9", 429.75, 229.75],
  ["M9", 429.75, 223.5],
  ["M9", 429.75, 217.25],
  ["M9", 417.25, 229.75],
  ["M9", 417.25, 223.5],
  ["M9", 417.25, 217.25],
  ["M9", 425, 229.75],
  ["M9", 425, 223.5],
  ["M9", 425, 217.25],
  ["M9", 479.75, 79.75],
  ["M9", 479.75, 73.5],
  ["M9", 479.75, 67.25],
  ["M9", 467.25, 79.75],
  ["M9", 467.25, 73.5],
  ["M9", 467.25, 67.25],
  ["M9", 475, 79.75],
  ["M9", 475, 73.5],
  ["M9", 475, 67.25],
  ["M9", 479.75, 179.75],
  ["M9", 479.75, 173.5],
  ["M9", 479.75, 167.25],
  ["M9", 467.25, 179.75],
  ["M9", 467.25, 173.5],
  ["M9", 467.25, 167.25],
  ["M9", 475, 179.75],
  ["M9", 475, 173.5],
  ["M9", 475, 167.25],
  ["M9", 479.75, 279.75],
  ["M9", 479.75, 273.5],
  ["M9", 479.75, 267.25],
  ["M9", 467.25, 279.75],
  ["M9", 467.25, 273.5],
  ["M9", 467.25, 267.25],
  ["M9", 475, 279.75],
  ["M9", 475, 273.5],
  ["M9", 475, 267.25],
  ["M9", 529.75, 29.75],
  ["M9", 529.75, 23.5],
  ["M9", 529.75, 17.25],
  ["M9", 517.25, 29.75],
  ["M9", 517.25, 23.5],
  ["M9", 517.25, 17.25],
  ["M9", 525, 29.75],
  ["M9", 525, 23.5],
  ["M9", 525, 17.25],
  ["M9", 529.75, 129.75],
  ["M9", 529.75, 123.5],
  ["M9", 529.75, 117.25],
  ["M9", 517.25, 129.75],
  ["M9", 517.25, 123.5],
  ["M9", 517.25, 117.25],
  ["M9", 525, 129.75],
  ["M9", 525, 123.5],
  ["M9", 525, 117.25],
  ["M9", 529.75, 229.75],
  ["M9", 529.75, 223.5],
  ["M9", 529.75, 217.25],
  ["M9", 517.25, 229.75],
  ["M9", 517.25, 223.5],
  ["M9", 517.25, 217.25],
  ["M9", 525, 229.75],
  ["M9", 525, 223.5],
  ["M9", 525, 217.25],
  ["M9", 579.75, 79.75],
  ["M9", 579.75, 73.5],
  ["M9", 579.75, 67.25],
  ["M9", 567.25, 79.75],
  ["M9", 567.25, 73.5],
  ["M9", 567.25, 67.25],
  ["M9", 575, 79.75],
  ["M9", 575, 73.5],
  ["M9", 575, 67.25],
  ["M9", 579.75, 179.75],
  ["M9", 579.75, 173.5],
  ["M9", 579.75, 167.25],
  ["M9", 567.25, 179.75],
  ["M9", 567.25, 173.5],
  ["M9", 567.25, 167.25],
  ["M9", 575, 179.75],
  ["M9", 575, 173.5],
  ["M9", 575, 167.25],
  ["M9", 579.75, 279.75],
  ["M9", 579.75, 273.5],
  ["M9", 579.75, 267.25],
  ["M9", 567.25, 279.75],
  ["M9", 567.25, 273.5],
  ["M9", 567.25, 267.25],
  ["M9", 575, 279.75],
  ["M9", 575, 273.5],
  ["M9", 575, 267.25],
  ["M9", 629.75, 29.75],
  ["M9", 629.75, 23.5],
  ["M9", 629.75, 17.25],
  ["M9", 617.25, 29.75],
  ["M9", 617.25, 23.5],
  ["M9", 617.25, 17.25],
  ["M9", 625, 29.75],
  ["M9", 625, 23.5],
  ["M9", 625, 17.25],
  ["M9", 629.75, 129.75],
  ["M9", 629.75, 123.5],
  ["M9", 629.75, 117.25],
  ["M9", 617.25, 129.75],
  ["M9", 617.25, 123.5],
  ["M9", 617.25, 117.25],
  ["M9", 625, 129.75],
  ["M9", 625, 123.5],
  ["M9", 625, 117.25],
  ["M9", 629.75, 229.75],
  ["M9", 629.75, 223.5],
  ["M9", 629.75, 217.25],
  ["M9", 617.25, 229.75],
  ["M9", 617.25, 223.5],
  ["M9", 617.25, 217.25],
  ["M9", 625, 229.75],
  ["M9", 625, 223.5],
  ["M9", 625, 217.25],
  ["M9", 679.75, 79.75],
  ["M9", 679.75, 73.5],
  ["M9", 679.75, 67.25],
  ["M9", 667.25, 79.75],
  ["M9", 667.25, 73.5],
  ["M9", 667.25, 67.25],
  ["M9", 675, 79.75],
  ["M9", 675, 73.5],
  ["M9", 675, 67.25],
  ["M9", 679.75, 179.75],
  ["M9", 679.75, 173.5],
  ["M9", 679.75, 167.25],
  ["M9", 667.25, 179.75],
  ["M9", 667.25, 173.5],
  ["M9", 667.25, 167.25],
  ["M9", 675, 179.75],
  ["M9", 675, 173.5],
  ["M9", 675, 167.25],
  ["M9", 679.75, 279.75],
  ["M9", 679.75, 273.5],
  ["M9", 679.75, 267.25],
  ["M9", 667.25, 279.75],
  ["M9", 667.25, 273.5],
  ["M9", 667.25, 267.25],
  ["M9", 675, 279.75],
  ["M9", 675, 273.5],
  ["M9", 675, 267.25],
  ["M9", 729.75, 29.75],
  ["M9", 729.75, 23.5],
  ["M9", 729.75, 17.25],
  ["M9", 717.25, 29.75],
  ["M9", 717.25, 23.5],
  ["M9", 717.25, 17.25],
  ["M9", 725, 29.75],
  ["M9", 725, 23.5],
  ["M9", 725, 17.25],
  ["M9", 729.75, 129.75],
  ["M9", 729.75, 123.5],
  ["M9", 729.75, 117.25],
  ["M9", 717.25, 129.75],
  ["M9", 717.25, 123.5],
  ["M9", 717.25, 117.25],
  ["M9", 725, 129.75],
  ["M9", 725, 123.5],
  ["M9", 725, 117.25],
  ["M9", 729.75, 229.75],
  ["M9", 729.75, 223.5],
  ["M9", 729.75, 217.25],
  ["M9", 717.25, 229.75],
  ["M9", 717.25, 223.5],
  ["M9", 717.25, 217.25],
  ["M9", 725, 229.75],
  ["M9", 725, 223.5],
  ["M9", 725, 217.25],
  ["M9", 779.75, 79.75],
  ["M9", 779.75, 73.5],
  ["M9", 779.75, 67.25],
  ["M9", 767.25, 79.75],
  ["M9", 767.25, 73.5],
  ["M9", 767.25, 67.25],
  ["M9", 775, 79.75],
  ["M9", 775, 73.5],
  ["M9", 775, 67.25],
  ["M9", 779.75, 179.75],
  ["M9", 779.75, 173.5],
  ["M9", 779.75, 167.25],
  ["M9", 767.25, 179.75],
  ["M9", 767.25, 173.5],
  ["M9", 767.25, 167.25],
  ["M9", 775, 179.75],
  ["M9", 775, 173.5],
  ["M9", 775, 167.25],
  ["M9", 779.75, 279.75],
  ["M9", 779.75, 273.5],
  ["M9", 779.75, 267.25],
  ["M9", 767.25, 279.75],
  ["M9", 767.25, 273.5],
  ["M9", 767.25, 267.25],
  ["M9", 775, 279.75],
  ["M9", 775, 273.5],
  ["M9", 775, 267.25],
]
sources.VSS = [
  ["M9", 32.75, 82.75],
  ["M9", 32.75, 76.5],
  ["M9", 32.75, 70.25],
  ["M9", 20.25, 82.75],
  ["M9", 20.25, 76.5],
  ["M9", 20.25, 70.25],
  ["M9", 25, 82.75],
  ["M9", 25, 76.5],
  ["M9", 25, 70.25],
  ["M9", 32.75, 182.75],
  ["M9", 32.75, 176.5],
  ["M9", 32.75, 170.25],
  ["M9", 20.25, 182.75],
  ["M9", 20.25, 176.5],
  ["M9", 20.25, 170.25],
  ["M9", 25, 182.75],
  ["M9", 25, 176.5],
  ["M9", 25, 170.25],
  ["M9", 32.75, 282.75],
  ["M9", 32.75, 276.5],
  ["M9", 32.75, 270.25],
  ["M9", 20.25, 282.75],
  ["M9", 20.25, 276.5],
  ["M9", 20.25, 270.25],
  ["M9", 25, 282.75],
  ["M9", 25, 276.5],
  ["M9", 25, 270.25],
  ["M9", 82.75, 32.75],
  ["M9", 82.75, 26.5],
  ["M9", 82.75, 20.25],
  ["M9", 70.25, 32.75],
  ["M9", 70.25, 26.5],
  ["M9", 70.25, 20.25],
  ["M9", 75, 32.75],
  ["M9", 75, 26.5],
  ["M9", 75, 20.25],
  ["M9", 82.75, 132.75],
  ["M9", 82.75, 126.5],
  ["M9", 82.75, 120.25],
  ["M9", 70.25, 132.75],
  ["M9", 70.25, 126.5],
  ["M9", 70.25, 120.25],
  ["M9", 75, 132.75],
  ["M9", 75, 126.5],
  ["M9", 75, 120.25],
  ["M9", 82.75, 232.75],
  ["M9", 82.75, 226.5],
  ["M9", 82.75, 220.25],
  ["M9", 70.25, 232.75],
  ["M9", 70.25, 226.5],
  ["M9", 70.25, 220.25],
  ["M9", 75, 232.75],
  ["M9", 75, 226.5],
  ["M9", 75, 220.25],
  ["M9", 132.75, 82.75],
  ["M9", 132.75, 76.5],
  ["M9", 132.75, 70.25],
  ["M9", 120.25, 82.75],
  ["M9", 120.25, 76.5],
  ["M9", 120.25, 70.25],
  ["M9", 125, 82.75],
  ["M9", 125, 76.5],
  ["M9", 125, 70.25],
  ["M9", 132.75, 182.75],
  ["M9", 132.75, 176.5],
  ["M9", 132.75, 170.25],
  ["M9", 120.25, 182.75],
  ["M9", 120.25, 176.5],
  ["M9", 120.25, 170.25],
  ["M9", 125, 182.75],
  ["M9", 125, 176.5],
  ["M9", 125, 170.25],
  ["M9", 132.75, 282.75],
  ["M9", 132.75, 276.5],
  ["M9", 132.75, 270.25],
  ["M9", 120.25, 282.75],
  ["M9", 120.25, 276.5],
  ["M9", 120.25, 270.25],
  ["M9", 125, 282.75],
  ["M9", 125, 276.5],
  ["M9", 125, 270.25],
  ["M9", 182.75, 32.75],
  ["M9", 182.75, 26.5],
  ["M9", 182.75, 20.25],
  ["M9", 170.25, 32.75],
  ["M9", 170.25, 26.5],
  ["M9", 170.25, 20.25],
  ["M9", 175, 32.75],
  ["M9", 175, 26.5],
  ["M9", 175, 20.25],
  ["M9", 182.75, 132.75],
  ["M9", 182.75, 126.5],
  ["M9", 182.75, 120.25],
  ["M9", 170.25, 132.75],
  ["M9", 170.25, 126.5],
  ["M9", 170.25, 120.25],
  ["M9", 175, 132.75],
  ["M9", 175, 126.5],
  ["M9", 175, 120.25],
  ["M9", 182.75, 232.75],
  ["M9", 182.75, 226.5],
  ["M9", 182.75, 220.25],
  ["M9", 170.25, 232.75],
  ["M9", 170.25, 226.5],
  ["M9", 170.25, 220.25],
  ["M9", 175, 232.75],
  ["M9", 175, 226.5],
  ["M9", 175, 220.25],
  ["M9", 232.75, 82.75],
  ["M9", 232.75, 76.5],
  ["M9", 232.75, 70.25],
  ["M9", 220.25, 82.75],
  ["M9", 220.25, 76.5],
  ["M9", 220.25, 70.25],
  ["M9", 225, 82.75],
  ["M9", 225, 76.5],
  ["M9", 225, 70.25],
  ["M9", 232.75, 182.75],
  ["M9", 232.75, 176.5],
  ["M9", 232.75, 170.25],
  ["M9", 220.25, 182.75],
  ["M9", 220.25, 176.5],
  ["M9", 220.25, 170.25],
  ["M9", 225, 182.75],
  ["M9", 225, 176.5],
  ["M9", 225, 170.25],
  ["M9", 232.75, 282.75],
  ["M9", 232.75, 276.5],
  ["M9", 232.75, 270.25],
  ["M9", 220.25, 282.75],
  ["M9", 220.25, 276.5],
  ["M9", 220.25, 270.25],
  ["M9", 225, 282.75],
  ["M9", 225, 276.5],
  ["M9", 225, 270.25],
  ["M9", 282.75, 32.75],
  ["M9", 282.75, 26.5],
  ["M9", 282.75, 20.25],
  ["M9", 270.25, 32.75],
  ["M9", 270.25, 26.5],
  ["M9", 270.25, 20.25],
  ["M9", 275, 32.75],
  ["M9", 275, 26.5],
  ["M9", 275, 20.25],
  ["M9", 282.75, 132.75],
  ["M9", 282.75, 126.5],
  ["M9", 282.75, 120.25],
  ["M9", 270.25, 132.75],
  ["M9", 270.25, 126.5],
  ["M9", 270.25, 120.25],
  ["M9", 275, 132.75],
  ["M9", 275, 126.5],
  ["M9", 275, 120.25],
  ["M9", 282.75, 232.75],
  ["M9", 282.75, 226.5],
  ["M9", 282.75, 220.25],
  ["M9", 270.25, 232.75],
  ["M9", 270.25, 226.5],
  ["M9", 270.25, 220.25],
  ["M9", 275, 232.75],
  ["M9", 275, 226.5],
  ["M9", 275, 220.25],
  ["M9", 332.75, 82.75],
  ["M9", 332.75, 76.5],
  ["M9", 332.75, 70.25],
  ["M9", 320.25, 82.75],
  ["M9", 320.25, 76.5],
  ["M9", 320.25, 70.25],
  ["M9", 325, 82.75],
  ["M9", 325, 76.5],
  ["M9", 325, 70.25],
  ["M9", 332.75, 182.75],
  ["M9", 332.75, 176.5],
  ["M9", 332.75, 170.25],
  ["M9", 320.25, 182.75],
  ["M9", 320.25, 176.5],
  ["M9", 320.25, 170.25],
  ["M9", 325, 182.75],
  ["M9", 325, 176.5],
  ["M9", 325, 170.25],
  ["M9", 332.75, 282.75],
  ["M9", 332.75, 276.5],
  ["M9", 332.75, 270.25],
  ["M9", 320.25, 282.75],
  ["M9", 320.25, 276.5],
  ["M9", 320.25, 270.25],
  ["M9", 325, 282.75],
  ["M9", 325, 276.5],
  ["M9", 325, 270.25],
  ["M9", 382.75, 32.75],
  ["M9", 382.75, 26.5],
  ["M9", 382.75, 20.25],
  ["M9", 370.25, 32.75],
  ["M9", 370.25, 26.5],
  ["M9", 370.25, 20.25],
  ["M9", 375, 32.75],
  ["M9", 375, 26.5],
  ["M9", 375, 20.25],
  ["M9", 382.75, 132.75],
  ["M9", 382.75, 126.5],
  ["M9", 382.75, 120.25],
  ["M9", 370.25, 132.75],
  ["M9", 370.25, 126.5],
  ["M9", 370.25, 120.25],
  ["M9", 375, 132.75],
  ["M9", 375, 126.5],
  ["M9", 375, 120.25],
  ["M9", 382.75, 232.75],
  ["M9", 382.75, 226.5],
  ["M9", 382.75, 220.25],
  ["M9", 370.25, 232.75],
  ["M9", 370.25, 226.5],
  ["M9", 370.25, 220.25],
  ["M9", 375, 232.75],
  ["M9", 375, 226.5],
  ["M9", 375, 220.25],
  ["M9", 432.75, 82.75],
  ["M9", 432.75, 76.5],
  ["M9", 432.75, 70.25],
  ["M9", 420.25, 82.75],
  ["M9", 420.25, 76.5],
  ["M9", 420.25, 70.25],
  ["M9", 425, 82.75],
  ["M9", 425, 76.5],
  ["M9", 425, 70.25],
  ["M9", 432.75, 182.75],
  ["M9", 432.75, 176.5],
  ["M9", 432.75, 170.25],
  ["M9", 420.25, 182.75],
  ["M9", 420.25, 176.5],
  ["M9", 420.25, 170.25],
  ["M9", 425, 182.75],
  ["M9", 425, 176.5],
  ["M9", 425, 170.25],
  ["M9", 432.75, 282.75],
  ["M9", 432.75, 276.5],
  ["M9", 432.75, 270.25],
  ["M9", 420.25, 282.75],
  ["M9", 420.25, 276.5],
  ["M9", 420.25, 270.25],
  ["M9", 425, 282.75],
  ["M9", 425, 276.5],
  ["M9", 425, 270.25],
  ["M9", 482.75, 32.75],
  ["M9", 482.75, 26.5],
  ["M9", 482.75, 20.25],
  ["M9", 470.25, 32.75],
  ["M9", 470.25, 26.5],
  ["M9", 470.25, 20.25],
  ["M9", 475, 32.75],
  ["M9", 475, 26.5],
  ["M9", 475, 20.25],
  ["M9", 482.75, 132.75],
  ["M9", 482.75, 126.5],
  ["M9", 482.75, 120.25],
  ["M9", 470.25, 132.75],
  ["M9", 470.25, 126.5],
  ["M9", 470.25, 120.25],
  ["M9", 475, 132.75],
  ["M9", 475, 126.5],
  ["M9", 475, 120.25],
  ["M9", 482.75, 232.75],
  ["M9", 482.75, 226.5],
  ["M9", 482.75, 220.25],
  ["M9", 470.25, 232.75],
  ["M9", 470.25, 226.5],
  ["M9", 470.25, 220.25],
  ["M9", 475, 232.75],
  ["M9", 475, 226.5],
  ["M9", 475, 220.25],
  ["M9", 532.75, 82.75],
  ["M9", 532.75, 76.5],
  ["M9", 532.75, 70.25],
  ["M9", 520.25, 82.75],
  ["M9", 520.25, 76.5],
  ["M9", 520.25, 70.25],
  ["M9", 525, 82.75],
  ["M9", 525, 76.5],
  ["M9", 525, 70.25],
  ["M9", 532.75, 182.75],
  ["M9", 532.75, 176.5],
  ["M9", 532.75, 170.25],
  ["M9", 520.25, 182.75],
  ["M9", 520.25, 176.5],
  ["M9", 520.25, 170.25],
  ["M9", 525, 182.75],
  ["M9", 525, 176.5],
  ["M9", 525, 170.25],
  ["M9", 532.75, 282.75],
  ["M9", 532.75, 276.5],
  ["M9", 532.75, 270.25],
  ["M9", 520.25, 282.75],
  ["M9", 520.25, 276.5],
  ["M9", 520.25, 270.25],
  ["M9", 525, 282.75],
  ["M9", 525, 276.5],
  ["M9", 525, 270.25],
  ["M9", 582.75, 32.75],
  ["M9", 582.75, 26.5],
  ["M9", 582.75, 20.25],
  ["M9", 570.25, 32.75],
  ["M9", 570.25, 26.5],
  ["M9", 570.25, 20.25],
  ["M9", 575, 32.75],
  ["M9", 575, 26.5],
  ["M9", 575, 20.25],
  ["M9", 582.75, 132.75],
  ["M9", 582.75, 126.5],
  ["M9", 582.75, 120.25],
  ["M9", 570.25, 132.75],
  ["M9", 570.25, 126.5],
  ["M9", 570.25, 120.25],
  ["M9", 575, 132.75],
  ["M9", 575, 126.5],
  ["M9", 575, 120.25],
  ["M9", 582.75, 232.75],
  ["M9", 582.75, 226.5],
  ["M9", 582.75, 220.25],
  ["M9", 570.25, 232.75],
  ["M9", 570.25, 226.5],
  ["M9", 570.25, 220.25],
  ["M9", 575, 232.75],
  ["M9", 575, 226.5],
  ["M9", 575, 220.25],
  ["M9", 632.75, 82.75],
  ["M9", 632.75, 76.5],
  ["M9", 632.75, 70.25],
  ["M9", 620.25, 82.75],
  ["M9", 620.25, 76.5],
  ["M9", 620.25, 70.25],
  ["M9", 625, 82.75],
  ["M9", 625, 76.5],
  ["M9", 625, 70.25],
  ["M9", 632.75, 182.75],
  ["M9", 632.75, 176.5],
  ["M9", 632.75, 170.25],
  ["M9", 620.25, 182.75],
  ["M9", 620.25, 176.5],
  ["M9", 620.25, 170.25],
  ["M9", 625, 182.75],
  ["M9", 625, 176.5],
  ["M9", 625, 170.25],
  ["M9", 632.75, 282.75],
  ["M9", 632.75, 276.5],
  ["M9", 632.75, 270.25],
  ["M9", 620.25, 282.75],
  ["M9", 620.25, 276.5],
  ["M9", 620.25, 270.25],
  ["M9", 625, 282.75],
  ["M9", 625, 276.5],
  ["M9", 625, 270.25],
  ["M9", 682.75, 32.75],
  ["M9", 682.75, 26.5],
  ["M9", 682.75, 20.25],
  ["M9", 670.25, 32.75],
  ["M9", 670.25, 26.5],
  ["M9", 670.25, 20.25],
  ["M9", 675, 32.75],
  ["M9", 675, 26.5],
  ["M9", 675, 20.25],
  ["M9", 682.75, 132.75],
  ["M9", 682.75, 126.5],
  ["M9", 682.75, 120.25],
  ["M9", 670.25, 132.75],
  ["M9", 670.25, 126.5],
  ["M9", 670.25, 120.25],
  ["M9", 675, 132.75],
  ["M9", 675, 126.5],
  ["M9", 675, 120.25],
  ["M9", 682.75, 232.75],
  ["M9", 682.75, 226.5],
  ["M9", 682.75, 220.25],
  ["M9", 670.25, 232.75],
  ["M9", 670.25, 226.5],
  ["M9", 670.25, 220.25],
  ["M9", 675, 232.75],
  ["M9", 675, 226.5],
  ["M9", 675, 220.25],
  ["M9", 732.75, 82.75],
  ["M9", 732.75, 76.5],
  ["M9", 732.75, 70.25],
  ["M9", 720.25, 82.75],
  ["M9", 720.25, 76.5],
  ["M9", 720.25, 70.25],
  ["M9", 725, 82.75],
  ["M9", 725, 76.5],
  ["M9", 725, 70.25],
  ["M9", 732.75, 182.75],
  ["M9", 732.75, 176.5],
  ["M9", 732.75, 170.25],
  ["M9", 720.25, 182.75],
  ["M9", 720.25, 176.5],
  ["M9", 720.25, 170.25],
  ["M9", 725, 182.75],
  ["M9", 725, 176.5],
  ["M9", 725, 170.25],
  ["M9", 732.75, 282.75],
  ["M9", 732.75, 276.5],
  ["M9", 732.75, 270.25],
  ["M9", 720.25, 282.75],
  ["M9", 720.25, 276.5],
  ["M9", 720.25, 270.25],
  ["M9", 725, 282.75],
  ["M9", 725, 276.5],
  ["M9", 725, 270.25],
  ["M9", 782.75, 32.75],
  ["M9", 782.75, 26.5],
  ["M9", 782.75, 20.25],
  ["M9", 770.25, 32.75],
  ["M9", 770.25, 26.5],
  ["M9", 770.25, 20.25],
  ["M9", 775, 32.75],
  ["M9", 775, 26.5],
  ["M9", 775, 20.25],
  ["M9", 782.75, 132.75],
  ["M9", 782.75, 126.5],
  ["M9", 782.75, 120.25],
  ["M9", 770.25, 132.75],
  ["M9", 770.25, 126.5],
  ["M9", 770.25, 120.25],
  ["M9", 775, 132.75],
  ["M9", 775, 126.5],
  ["M9", 775, 120.25],
  ["M9", 782.75, 232.75],
  ["M9", 782.75, 226.5],
  ["M9", 782.75, 220.25],
  ["M9", 770.25, 232.75],
  ["M9", 770.25, 226.5],
  ["M9", 770.25, 220.25],
  ["M9", 775, 232.75],
  ["M9", 775, 226.5],
  ["M9", 775, 220.25],
]

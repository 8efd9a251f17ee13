# Written by flow/scripts/bump_sources.py from the routed top's DEF.
# Supply bumps every 50 um for each rail, on 16 um pads.
[power]
sources.VDD = [["M9", 17.700, 19.000], ["M9", 17.700, 25.000], ["M9", 17.700, 31.000], ["M9", 30.200, 19.000], ["M9", 30.200, 25.000], ["M9", 30.200, 31.000], ["M9", 67.700, 19.000], ["M9", 67.700, 25.000], ["M9", 67.700, 31.000], ["M9", 80.200, 19.000], ["M9", 80.200, 25.000], ["M9", 80.200, 31.000], ["M9", 117.700, 19.000], ["M9", 117.700, 25.000], ["M9", 117.700, 31.000], ["M9", 130.200, 19.000], ["M9", 130.200, 25.000], ["M9", 130.200, 31.000], ["M9", 167.700, 19.000], ["M9", 167.700, 25.000], ["M9", 167.700, 31.000], ["M9", 180.200, 19.000], ["M9", 180.200, 25.000], ["M9", 180.200, 31.000], ["M9", 217.700, 19.000], ["M9", 217.700, 25.000], ["M9", 217.700, 31.000], ["M9", 230.200, 19.000], ["M9", 230.200, 25.000], ["M9", 230.200, 31.000], ["M9", 267.700, 19.000], ["M9", 267.700, 25.000], ["M9", 267.700, 31.000], ["M9", 280.200, 19.000], ["M9", 280.200, 25.000], ["M9", 280.200, 31.000], ["M9", 317.700, 19.000], ["M9", 317.700, 25.000], ["M9", 317.700, 31.000], ["M9", 330.200, 19.000], ["M9", 330.200, 25.000], ["M9", 330.200, 31.000], ["M9", 17.700, 69.000], ["M9", 17.700, 75.000], ["M9", 17.700, 81.000], ["M9", 30.200, 69.000], ["M9", 30.200, 75.000], ["M9", 30.200, 81.000], ["M9", 67.700, 69.000], ["M9", 67.700, 75.000], ["M9", 67.700, 81.000], ["M9", 80.200, 69.000], ["M9", 80.200, 75.000], ["M9", 80.200, 81.000], ["M9", 117.700, 69.000], ["M9", 117.700, 75.000], ["M9", 117.700, 81.000], ["M9", 130.200, 69.000], ["M9", 130.200, 75.000], ["M9", 130.200, 81.000], ["M9", 167.700, 69.000], ["M9", 167.700, 75.000], ["M9", 167.700, 81.000], ["M9", 180.200, 69.000], ["M9", 180.200, 75.000], ["M9", 180.200, 81.000], ["M9", 217.700, 69.000], ["M9", 217.700, 75.000], ["M9", 217.700, 81.000], ["M9", 230.200, 69.000], ["M9", 230.200, 75.000], ["M9", 230.200, 81.000], ["M9", 267.700, 69.000], ["M9", 267.700, 75.000], ["M9", 267.700, 81.000], ["M9", 280.200, 69.000], ["M9", 280.200, 75.000], ["M9", 280.200, 81.000], ["M9", 317.700, 69.000], ["M9", 317.700, 75.000], ["M9", 317.700, 81.000], ["M9", 330.200, 69.000], ["M9", 330.200, 75.000], ["M9", 330.200, 81.000], ["M9", 17.700, 119.000], ["M9", 17.700, 125.000], ["M9", 17.700, 131.000], ["M9", 30.200, 119.000], ["M9", 30.200, 125.000], ["M9", 30.200, 131.000], ["M9", 67.700, 119.000], ["M9", 67.700, 125.000], ["M9", 67.700, 131.000], ["M9", 80.200, 119.000], ["M9", 80.200, 125.000], ["M9", 80.200, 131.000], ["M9", 117.700, 119.000], ["M9", 117.700, 125.000], ["M9", 117.700, 131.000], ["M9", 130.200, 119.000], ["M9", 130.200, 125.000], ["M9", 130.200, 131.000], ["M9", 167.700, 119.000], ["M9", 167.700, 125.000], ["M9", 167.700, 131.000], ["M9", 180.200, 119.000], ["M9", 180.200, 125.000], ["M9", 180.200, 131.000], ["M9", 217.700, 119.000], ["M9", 217.700, 125.000], ["M9", 217.700, 131.000], ["M9", 230.200, 119.000], ["M9", 230.200, 125.000], ["M9", 230.200, 131.000], ["M9", 267.700, 119.000], ["M9", 267.700, 125.000], ["M9", 267.700, 131.000], ["M9", 280.200, 119.000], ["M9", 280.200, 125.000], ["M9", 280.200, 131.000], ["M9", 317.700, 119.000], ["M9", 317.700, 125.000], ["M9", 317.700, 131.000], ["M9", 330.200, 119.000], ["M9", 330.200, 125.000], ["M9", 330.200, 131.000], ["M9", 17.700, 169.000], ["M9", 17.700, 175.000], ["M9", 17.700, 181.000], ["M9", 30.200, 169.000], ["M9", 30.200, 175.000], ["M9", 30.200, 181.000], ["M9", 67.700, 169.000], ["M9", 67.700, 175.000], ["M9", 67.700, 181.000], ["M9", 80.200, 169.000], ["M9", 80.200, 175.000], ["M9", 80.200, 181.000], ["M9", 117.700, 169.000], ["M9", 117.700, 175.000], ["M9", 117.700, 181.000], ["M9", 130.200, 169.000], ["M9", 130.200, 175.000], ["M9", 130.200, 181.000], ["M9", 167.700, 169.000], ["M9", 167.700, 175.000], ["M9", 167.700, 181.000], ["M9", 180.200, 169.000], ["M9", 180.200, 175.000], ["M9", 180.200, 181.000], ["M9", 217.700, 169.000], ["M9", 217.700, 175.000], ["M9", 217.700, 181.000], ["M9", 230.200, 169.000], ["M9", 230.200, 175.000], ["M9", 230.200, 181.000], ["M9", 267.700, 169.000], ["M9", 267.700, 175.000], ["M9", 267.700, 181.000], ["M9", 280.200, 169.000], ["M9", 280.200, 175.000], ["M9", 280.200, 181.000], ["M9", 317.700, 169.000], ["M9", 317.700, 175.000], ["M9", 317.700, 181.000], ["M9", 330.200, 169.000], ["M9", 330.200, 175.000], ["M9", 330.200, 181.000], ["M9", 17.700, 219.000], ["M9", 17.700, 225.000], ["M9", 17.700, 231.000], ["M9", 30.200, 219.000], ["M9", 30.200, 225.000], ["M9", 30.200, 231.000], ["M9", 67.700, 219.000], ["M9", 67.700, 225.000], ["M9", 67.700, 231.000], ["M9", 80.200, 219.000], ["M9", 80.200, 225.000], ["M9", 80.200, 231.000], ["M9", 117.700, 219.000], ["M9", 117.700, 225.000], ["M9", 117.700, 231.000], ["M9", 130.200, 219.000], ["M9", 130.200, 225.000], ["M9", 130.200, 231.000], ["M9", 167.700, 219.000], ["M9", 167.700, 225.000], ["M9", 167.700, 231.000], ["M9", 180.200, 219.000], ["M9", 180.200, 225.000], ["M9", 180.200, 231.000], ["M9", 217.700, 219.000], ["M9", 217.700, 225.000], ["M9", 217.700, 231.000], ["M9", 230.200, 219.000], ["M9", 230.200, 225.000], ["M9", 230.200, 231.000], ["M9", 267.700, 219.000], ["M9", 267.700, 225.000], ["M9", 267.700, 231.000], ["M9", 280.200, 219.000], ["M9", 280.200, 225.000], ["M9", 280.200, 231.000], ["M9", 317.700, 219.000], ["M9", 317.700, 225.000], ["M9", 317.700, 231.000], ["M9", 330.200, 219.000], ["M9", 330.200, 225.000], ["M9", 330.200, 231.000], ["M9", 17.700, 269.000], ["M9", 17.700, 275.000], ["M9", 17.700, 281.000], ["M9", 30.200, 269.000], ["M9", 30.200, 275.000], ["M9", 30.200, 281.000], ["M9", 67.700, 269.000], ["M9", 67.700, 275.000], ["M9", 67.700, 281.000], ["M9", 80.200, 269.000], ["M9", 80.200, 275.000], ["M9", 80.200, 281.000], ["M9", 117.700, 269.000], ["M9", 117.700, 275.000], ["M9", 117.700, 281.000], ["M9", 130.200, 269.000], ["M9", 130.200, 275.000], ["M9", 130.200, 281.000], ["M9", 167.700, 269.000], ["M9", 167.700, 275.000], ["M9", 167.700, 281.000], ["M9", 180.200, 269.000], ["M9", 180.200, 275.000], ["M9", 180.200, 281.000], ["M9", 217.700, 269.000], ["M9", 217.700, 275.000], ["M9", 217.700, 281.000], ["M9", 230.200, 269.000], ["M9", 230.200, 275.000], ["M9", 230.200, 281.000], ["M9", 267.700, 269.000], ["M9", 267.700, 275.000], ["M9", 267.700, 281.000], ["M9", 280.200, 269.000], ["M9", 280.200, 275.000], ["M9", 280.200, 281.000], ["M9", 317.700, 269.000], ["M9", 317.700, 275.000], ["M9", 317.700, 281.000], ["M9", 330.200, 269.000], ["M9", 330.200, 275.000], ["M9", 330.200, 281.000], ["M9", 17.700, 319.000], ["M9", 17.700, 325.000], ["M9", 17.700, 331.000], ["M9", 30.200, 319.000], ["M9", 30.200, 325.000], ["M9", 30.200, 331.000], ["M9", 67.700, 319.000], ["M9", 67.700, 325.000], ["M9", 67.700, 331.000], ["M9", 80.200, 319.000], ["M9", 80.200, 325.000], ["M9", 80.200, 331.000], ["M9", 117.700, 319.000], ["M9", 117.700, 325.000], ["M9", 117.700, 331.000], ["M9", 130.200, 319.000], ["M9", 130.200, 325.000], ["M9", 130.200, 331.000], ["M9", 167.700, 319.000], ["M9", 167.700, 325.000], ["M9", 167.700, 331.000], ["M9", 180.200, 319.000], ["M9", 180.200, 325.000], ["M9", 180.200, 331.000], ["M9", 217.700, 319.000], ["M9", 217.700, 325.000], ["M9", 217.700, 331.000], ["M9", 230.200, 319.000], ["M9", 230.200, 325.000], ["M9", 230.200, 331.000], ["M9", 267.700, 319.000], ["M9", 267.700, 325.000], ["M9", 267.700, 331.000], ["M9", 280.200, 319.000], ["M9", 280.200, 325.000], ["M9", 280.200, 331.000], ["M9", 317.700, 319.000], ["M9", 317.700, 325.000], ["M9", 317.700, 331.000], ["M9", 330.200, 319.000], ["M9", 330.200, 325.000], ["M9", 330.200, 331.000], ["M9", 17.700, 369.000], ["M9", 17.700, 375.000], ["M9", 17.700, 381.000], ["M9", 30.200, 369.000], ["M9", 30.200, 375.000], ["M9", 30.200, 381.000], ["M9", 67.700, 369.000], ["M9", 67.700, 375.000], ["M9", 67.700, 381.000], ["M9", 80.200, 369.000], ["M9", 80.200, 375.000], ["M9", 80.200, 381.000], ["M9", 117.700, 369.000], ["M9", 117.700, 375.000], ["M9", 117.700, 381.000], ["M9", 130.200, 369.000], ["M9", 130.200, 375.000], ["M9", 130.200, 381.000], ["M9", 167.700, 369.000], ["M9", 167.700, 375.000], ["M9", 167.700, 381.000], ["M9", 180.200, 369.000], ["M9", 180.200, 375.000], ["M9", 180.200, 381.000], ["M9", 217.700, 369.000], ["M9", 217.700, 375.000], ["M9", 217.700, 381.000], ["M9", 230.200, 369.000], ["M9", 230.200, 375.000], ["M9", 230.200, 381.000], ["M9", 267.700, 369.000], ["M9", 267.700, 375.000], ["M9", 267.700, 381.000], ["M9", 280.200, 369.000], ["M9", 280.200, 375.000], ["M9", 280.200, 381.000], ["M9", 317.700, 369.000], ["M9", 317.700, 375.000], ["M9", 317.700, 381.000], ["M9", 330.200, 369.000], ["M9", 330.200, 375.000], ["M9", 330.200, 381.000], ["M9", 17.700, 419.000], ["M9", 17.700, 425.000], ["M9", 17.700, 431.000], ["M9", 30.200, 419.000], ["M9", 30.200, 425.000], ["M9", 30.200, 431.000], ["M9", 67.700, 419.000], ["M9", 67.700, 425.000], ["M9", 67.700, 431.000], ["M9", 80.200, 419.000], ["M9", 80.200, 425.000], ["M9", 80.200, 431.000], ["M9", 117.700, 419.000], ["M9", 117.700, 425.000], ["M9", 117.700, 431.000], ["M9", 130.200, 419.000], ["M9", 130.200, 425.000], ["M9", 130.200, 431.000], ["M9", 167.700, 419.000], ["M9", 167.700, 425.000], ["M9", 167.700, 431.000], ["M9", 180.200, 419.000], ["M9", 180.200, 425.000], ["M9", 180.200, 431.000], ["M9", 217.700, 419.000], ["M9", 217.700, 425.000], ["M9", 217.700, 431.000], ["M9", 230.200, 419.000], ["M9", 230.200, 425.000], ["M9", 230.200, 431.000], ["M9", 267.700, 419.000], ["M9", 267.700, 425.000], ["M9", 267.700, 431.000], ["M9", 280.200, 419.000], ["M9", 280.200, 425.000], ["M9", 280.200, 431.000], ["M9", 317.700, 419.000], ["M9", 317.700, 425.000], ["M9", 317.700, 431.000], ["M9", 330.200, 419.000], ["M9", 330.200, 425.000], ["M9", 330.200, 431.000], ["M9", 17.700, 469.000], ["M9", 17.700, 475.000], ["M9", 17.700, 481.000], ["M9", 30.200, 469.000], ["M9", 30.200, 475.000], ["M9", 30.200, 481.000], ["M9", 67.700, 469.000], ["M9", 67.700, 475.000], ["M9", 67.700, 481.000], ["M9", 80.200, 469.000], ["M9", 80.200, 475.000], ["M9", 80.200, 481.000], ["M9", 117.700, 469.000], ["M9", 117.700, 475.000], ["M9", 117.700, 481.000], ["M9", 130.200, 469.000], ["M9", 130.200, 475.000], ["M9", 130.200, 481.000], ["M9", 167.700, 469.000], ["M9", 167.700, 475.000], ["M9", 167.700, 481.000], ["M9", 180.200, 469.000], ["M9", 180.200, 475.000], ["M9", 180.200, 481.000], ["M9", 217.700, 469.000], ["M9", 217.700, 475.000], ["M9", 217.700, 481.000], ["M9", 230.200, 469.000], ["M9", 230.200, 475.000], ["M9", 230.200, 481.000], ["M9", 267.700, 469.000], ["M9", 267.700, 475.000], ["M9", 267.700, 481.000], ["M9", 280.200, 469.000], ["M9", 280.200, 475.000], ["M9", 280.200, 481.000], ["M9", 317.700, 469.000], ["M9", 317.700, 475.000], ["M9", 317.700, 481.000], ["M9", 330.200, 469.000], ["M9", 330.200, 475.000], ["M9", 330.200, 481.000], ["M9", 17.700, 519.000], ["M9", 17.700, 525.000], ["M9", 17.700, 531.000], ["M9", 30.200, 519.000], ["M9", 30.200, 525.000], ["M9", 30.200, 531.000], ["M9", 67.700, 519.000], ["M9", 67.700, 525.000], ["M9", 67.700, 531.000], ["M9", 80.200, 519.000], ["M9", 80.200, 525.000], ["M9", 80.200, 531.000], ["M9", 117.700, 519.000], ["M9", 117.700, 525.000], ["M9", 117.700, 531.000], ["M9", 130.200, 519.000], ["M9", 130.200, 525.000], ["M9", 130.200, 531.000], ["M9", 167.700, 519.000], ["M9", 167.700, 525.000], ["M9", 167.700, 531.000], ["M9", 180.200, 519.000], ["M9", 180.200, 525.000], ["M9", 180.200, 531.000], ["M9", 217.700, 519.000], ["M9", 217.700, 525.000], ["M9", 217.700, 531.000], ["M9", 230.200, 519.000], ["M9", 230.200, 525.000], ["M9", 230.200, 531.000], ["M9", 267.700, 519.000], ["M9", 267.700, 525.000], ["M9", 267.700, 531.000], ["M9", 280.200, 519.000], ["M9", 280.200, 525.000], ["M9", 280.200, 531.000], ["M9", 317.700, 519.000], ["M9", 317.700, 525.000], ["M9", 317.700, 531.000], ["M9", 330.200, 519.000], ["M9", 330.200, 525.000], ["M9", 330.200, 531.000], ["M9", 17.700, 569.000], ["M9", 17.700, 575.000], ["M9", 17.700, 581.000], ["M9", 30.200, 569.000], ["M9", 30.200, 575.000], ["M9", 30.200, 581.000], ["M9", 67.700, 569.000], ["M9", 67.700, 575.000], ["M9", 67.700, 581.000], ["M9", 80.200, 569.000], ["M9", 80.200, 575.000], ["M9", 80.200, 581.000], ["M9", 117.700, 569.000], ["M9", 117.700, 575.000], ["M9", 117.700, 581.000], ["M9", 130.200, 569.000], ["M9", 130.200, 575.000], ["M9", 130.200, 581.000], ["M9", 167.700, 569.000], ["M9", 167.700, 575.000], ["M9", 167.700, 581.000], ["M9", 180.200, 569.000], ["M9", 180.200, 575.000], ["M9", 180.200, 581.000], ["M9", 217.700, 569.000], ["M9", 217.700, 575.000], ["M9", 217.700, 581.000], ["M9", 230.200, 569.000], ["M9", 230.200, 575.000], ["M9", 230.200, 581.000], ["M9", 267.700, 569.000], ["M9", 267.700, 575.000], ["M9", 267.700, 581.000], ["M9", 280.200, 569.000], ["M9", 280.200, 575.000], ["M9", 280.200, 581.000], ["M9", 317.700, 569.000], ["M9", 317.700, 575.000], ["M9", 317.700, 581.000], ["M9", 330.200, 569.000], ["M9", 330.200, 575.000], ["M9", 330.200, 581.000], ["M9", 17.700, 619.000], ["M9", 17.700, 625.000], ["M9", 17.700, 631.000], ["M9", 30.200, 619.000], ["M9", 30.200, 625.000], ["M9", 30.200, 631.000], ["M9", 67.700, 619.000], ["M9", 67.700, 625.000], ["M9", 67.700, 631.000], ["M9", 80.200, 619.000], ["M9", 80.200, 625.000], ["M9", 80.200, 631.000], ["M9", 117.700, 619.000], ["M9", 117.700, 625.000], ["M9", 117.700, 631.000], ["M9", 130.200, 619.000], ["M9", 130.200, 625.000], ["M9", 130.200, 631.000], ["M9", 167.700, 619.000], ["M9", 167.700, 625.000], ["M9", 167.700, 631.000], ["M9", 180.200, 619.000], ["M9", 180.200, 625.000], ["M9", 180.200, 631.000], ["M9", 217.700, 619.000], ["M9", 217.700, 625.000], ["M9", 217.700, 631.000], ["M9", 230.200, 619.000], ["M9", 230.200, 625.000], ["M9", 230.200, 631.000], ["M9", 267.700, 619.000], ["M9", 267.700, 625.000], ["M9", 267.700, 631.000], ["M9", 280.200, 619.000], ["M9", 280.200, 625.000], ["M9", 280.200, 631.000], ["M9", 317.700, 619.000], ["M9", 317.700, 625.000], ["M9", 317.700, 631.000], ["M9", 330.200, 619.000], ["M9", 330.200, 625.000], ["M9", 330.200, 631.000], ["M9", 17.700, 669.000], ["M9", 17.700, 675.000], ["M9", 17.700, 681.000], ["M9", 30.200, 669.000], ["M9", 30.200, 675.000], ["M9", 30.200, 681.000], ["M9", 67.700, 669.000], ["M9", 67.700, 675.000], ["M9", 67.700, 681.000], ["M9", 80.200, 669.000], ["M9", 80.200, 675.000], ["M9", 80.200, 681.000], ["M9", 117.700, 669.000], ["M9", 117.700, 675.000], ["M9", 117.700, 681.000], ["M9", 130.200, 669.000], ["M9", 130.200, 675.000], ["M9", 130.200, 681.000], ["M9", 167.700, 669.000], ["M9", 167.700, 675.000], ["M9", 167.700, 681.000], ["M9", 180.200, 669.000], ["M9", 180.200, 675.000], ["M9", 180.200, 681.000], ["M9", 217.700, 669.000], ["M9", 217.700, 675.000], ["M9", 217.700, 681.000], ["M9", 230.200, 669.000], ["M9", 230.200, 675.000], ["M9", 230.200, 681.000], ["M9", 267.700, 669.000], ["M9", 267.700, 675.000], ["M9", 267.700, 681.000], ["M9", 280.200, 669.000], ["M9", 280.200, 675.000], ["M9", 280.200, 681.000], ["M9", 317.700, 669.000], ["M9", 317.700, 675.000], ["M9", 317.700, 681.000], ["M9", 330.200, 669.000], ["M9", 330.200, 675.000], ["M9", 330.200, 681.000], ["M9", 17.700, 719.000], ["M9", 17.700, 725.000], ["M9", 17.700, 731.000], ["M9", 30.200, 719.000], ["M9", 30.200, 725.000], ["M9", 30.200, 731.000], ["M9", 67.700, 719.000], ["M9", 67.700, 725.000], ["M9", 67.700, 731.000], ["M9", 80.200, 719.000], ["M9", 80.200, 725.000], ["M9", 80.200, 731.000], ["M9", 117.700, 719.000], ["M9", 117.700, 725.000], ["M9", 117.700, 731.000], ["M9", 130.200, 719.000], ["M9", 130.200, 725.000], ["M9", 130.200, 731.000], ["M9", 167.700, 719.000], ["M9", 167.700, 725.000], ["M9", 167.700, 731.000], ["M9", 180.200, 719.000], ["M9", 180.200, 725.000], ["M9", 180.200, 731.000], ["M9", 217.700, 719.000], ["M9", 217.700, 725.000], ["M9", 217.700, 731.000], ["M9", 230.200, 719.000], ["M9", 230.200, 725.000], ["M9", 230.200, 731.000], ["M9", 267.700, 719.000], ["M9", 267.700, 725.000], ["M9", 267.700, 731.000], ["M9", 280.200, 719.000], ["M9", 280.200, 725.000], ["M9", 280.200, 731.000], ["M9", 317.700, 719.000], ["M9", 317.700, 725.000], ["M9", 317.700, 731.000], ["M9", 330.200, 719.000], ["M9", 330.200, 725.000], ["M9", 330.200, 731.000], ["M9", 17.700, 769.000], ["M9", 17.700, 775.000], ["M9", 17.700, 781.000], ["M9", 30.200, 769.000], ["M9", 30.200, 775.000], ["M9", 30.200, 781.000], ["M9", 67.700, 769.000], ["M9", 67.700, 775.000], ["M9", 67.700, 781.000], ["M9", 80.200, 769.000], ["M9", 80.200, 775.000], ["M9", 80.200, 781.000], ["M9", 117.700, 769.000], ["M9", 117.700, 775.000], ["M9", 117.700, 781.000], ["M9", 130.200, 769.000], ["M9", 130.200, 775.000], ["M9", 130.200, 781.000], ["M9", 167.700, 769.000], ["M9", 167.700, 775.000], ["M9", 167.700, 781.000], ["M9", 180.200, 769.000], ["M9", 180.200, 775.000], ["M9", 180.200, 781.000], ["M9", 217.700, 769.000], ["M9", 217.700, 775.000], ["M9", 217.700, 781.000], ["M9", 230.200, 769.000], ["M9", 230.200, 775.000], ["M9", 230.200, 781.000], ["M9", 267.700, 769.000], ["M9", 267.700, 775.000], ["M9", 267.700, 781.000], ["M9", 280.200, 769.000], ["M9", 280.200, 775.000], ["M9", 280.200, 781.000], ["M9", 317.700, 769.000], ["M9", 317.700, 775.000], ["M9", 317.700, 781.000], ["M9", 330.200, 769.000], ["M9", 330.200, 775.000], ["M9", 330.200, 781.000], ["M9", 17.700, 819.000], ["M9", 17.700, 825.000], ["M9", 17.700, 831.000], ["M9", 30.200, 819.000], ["M9", 30.200, 825.000], ["M9", 30.200, 831.000], ["M9", 67.700, 819.000], ["M9", 67.700, 825.000], ["M9", 67.700, 831.000], ["M9", 80.200, 819.000], ["M9", 80.200, 825.000], ["M9", 80.200, 831.000], ["M9", 117.700, 819.000], ["M9", 117.700, 825.000], ["M9", 117.700, 831.000], ["M9", 130.200, 819.000], ["M9", 130.200, 825.000], ["M9", 130.200, 831.000], ["M9", 167.700, 819.000], ["M9", 167.700, 825.000], ["M9", 167.700, 831.000], ["M9", 180.200, 819.000], ["M9", 180.200, 825.000], ["M9", 180.200, 831.000], ["M9", 217.700, 819.000], ["M9", 217.700, 825.000], ["M9", 217.700, 831.000], ["M9", 230.200, 819.000], ["M9", 230.200, 825.000], ["M9", 230.200, 831.000], ["M9", 267.700, 819.000], ["M9", 267.700, 825.000], ["M9", 267.700, 831.000], ["M9", 280.200, 819.000], ["M9", 280.200, 825.000], ["M9", 280.200, 831.000], ["M9", 317.700, 819.000], ["M9", 317.700, 825.000], ["M9", 317.700, 831.000], ["M9", 330.200, 819.000], ["M9", 330.200, 825.000], ["M9", 330.200, 831.000], ["M9", 17.700, 869.000], ["M9", 17.700, 875.000], ["M9", 17.700, 881.000], ["M9", 30.200, 869.000], ["M9", 30.200, 875.000], ["M9", 30.200, 881.000], ["M9", 67.700, 869.000], ["M9", 67.700, 875.000], ["M9", 67.700, 881.000], ["M9", 80.200, 869.000], ["M9", 80.200, 875.000], ["M9", 80.200, 881.000], ["M9", 117.700, 869.000], ["M9", 117.700, 875.000], ["M9", 117.700, 881.000], ["M9", 130.200, 869.000], ["M9", 130.200, 875.000], ["M9", 130.200, 881.000], ["M9", 167.700, 869.000], ["M9", 167.700, 875.000], ["M9", 167.700, 881.000], ["M9", 180.200, 869.000], ["M9", 180.200, 875.000], ["M9", 180.200, 881.000], ["M9", 217.700, 869.000], ["M9", 217.700, 875.000], ["M9", 217.700, 881.000], ["M9", 230.200, 869.000], ["M9", 230.200, 875.000], ["M9", 230.200, 881.000], ["M9", 267.700, 869.000], ["M9", 267.700, 875.000], ["M9", 267.700, 881.000], ["M9", 280.200, 869.000], ["M9", 280.200, 875.000], ["M9", 280.200, 881.000], ["M9", 317.700, 869.000], ["M9", 317.700, 875.000], ["M9", 317.700, 881.000], ["M9", 330.200, 869.000], ["M9", 330.200, 875.000], ["M9", 330.200, 881.000], ["M9", 17.700, 919.000], ["M9", 17.700, 925.000], ["M9", 17.700, 931.000], ["M9", 30.200, 919.000], ["M9", 30.200, 925.000], ["M9", 30.200, 931.000], ["M9", 67.700, 919.000], ["M9", 67.700, 925.000], ["M9", 67.700, 931.000], ["M9", 80.200, 919.000], ["M9", 80.200, 925.000], ["M9", 80.200, 931.000], ["M9", 117.700, 919.000], ["M9", 117.700, 925.000], ["M9", 117.700, 931.000], ["M9", 130.200, 919.000], ["M9", 130.200, 925.000], ["M9", 130.200, 931.000], ["M9", 167.700, 919.000], ["M9", 167.700, 925.000], ["M9", 167.700, 931.000], ["M9", 180.200, 919.000], ["M9", 180.200, 925.000], ["M9", 180.200, 931.000], ["M9", 217.700, 919.000], ["M9", 217.700, 925.000], ["M9", 217.700, 931.000], ["M9", 230.200, 919.000], ["M9", 230.200, 925.000], ["M9", 230.200, 931.000], ["M9", 267.700, 919.000], ["M9", 267.700, 925.000], ["M9", 267.700, 931.000], ["M9", 280.200, 919.000], ["M9", 280.200, 925.000], ["M9", 280.200, 931.000], ["M9", 317.700, 919.000], ["M9", 317.700, 925.000], ["M9", 317.700, 931.000], ["M9", 330.200, 919.000], ["M9", 330.200, 925.000], ["M9", 330.200, 931.000], ["M9", 17.700, 969.000], ["M9", 17.700, 975.000], ["M9", 17.700, 981.000], ["M9", 30.200, 969.000], ["M9", 30.200, 975.000], ["M9", 30.200, 981.000], ["M9", 67.700, 969.000], ["M9", 67.700, 975.000], ["M9", 67.700, 981.000], ["M9", 80.200, 969.000], ["M9", 80.200, 975.000], ["M9", 80.200, 981.000], ["M9", 117.700, 969.000], ["M9", 117.700, 975.000], ["M9", 117.700, 981.000], ["M9", 130.200, 969.000], ["M9", 130.200, 975.000], ["M9", 130.200, 981.000], ["M9", 167.700, 969.000], ["M9", 167.700, 975.000], ["M9", 167.700, 981.000], ["M9", 180.200, 969.000], ["M9", 180.200, 975.000], ["M9", 180.200, 981.000], ["M9", 217.700, 969.000], ["M9", 217.700, 975.000], ["M9", 217.700, 981.000], ["M9", 230.200, 969.000], ["M9", 230.200, 975.000], ["M9", 230.200, 981.000], ["M9", 267.700, 969.000], ["M9", 267.700, 975.000], ["M9", 267.700, 981.000], ["M9", 280.200, 969.000], ["M9", 280.200, 975.000], ["M9", 280.200, 981.000], ["M9", 317.700, 969.000], ["M9", 317.700, 975.000], ["M9", 317.700, 981.000], ["M9", 330.200, 969.000], ["M9", 330.200, 975.000], ["M9", 330.200, 981.000], ["M9", 17.700, 1019.000], ["M9", 17.700, 1025.000], ["M9", 17.700, 1031.000], ["M9", 30.200, 1019.000], ["M9", 30.200, 1025.000], ["M9", 30.200, 1031.000], ["M9", 67.700, 1019.000], ["M9", 67.700, 1025.000], ["M9", 67.700, 1031.000], ["M9", 80.200, 1019.000], ["M9", 80.200, 1025.000], ["M9", 80.200, 1031.000], ["M9", 117.700, 1019.000], ["M9", 117.700, 1025.000], ["M9", 117.700, 1031.000], ["M9", 130.200, 1019.000], ["M9", 130.200, 1025.000], ["M9", 130.200, 1031.000], ["M9", 167.700, 1019.000], ["M9", 167.700, 1025.000], ["M9", 167.700, 1031.000], ["M9", 180.200, 1019.000], ["M9", 180.200, 1025.000], ["M9", 180.200, 1031.000], ["M9", 217.700, 1019.000], ["M9", 217.700, 1025.000], ["M9", 217.700, 1031.000], ["M9", 230.200, 1019.000], ["M9", 230.200, 1025.000], ["M9", 230.200, 1031.000], ["M9", 267.700, 1019.000], ["M9", 267.700, 1025.000], ["M9", 267.700, 1031.000], ["M9", 280.200, 1019.000], ["M9", 280.200, 1025.000], ["M9", 280.200, 1031.000], ["M9", 317.700, 1019.000], ["M9", 317.700, 1025.000], ["M9", 317.700, 1031.000], ["M9", 330.200, 1019.000], ["M9", 330.200, 1025.000], ["M9", 330.200, 1031.000], ["M9", 17.700, 1069.000], ["M9", 17.700, 1075.000], ["M9", 17.700, 1081.000], ["M9", 30.200, 1069.000], ["M9", 30.200, 1075.000], ["M9", 30.200, 1081.000], ["M9", 67.700, 1069.000], ["M9", 67.700, 1075.000], ["M9", 67.700, 1081.000], ["M9", 80.200, 1069.000], ["M9", 80.200, 1075.000], ["M9", 80.200, 1081.000], ["M9", 117.700, 1069.000], ["M9", 117.700, 1075.000], ["M9", 117.700, 1081.000], ["M9", 130.200, 1069.000], ["M9", 130.200, 1075.000], ["M9", 130.200, 1081.000], ["M9", 167.700, 1069.000], ["M9", 167.700, 1075.000], ["M9", 167.700, 1081.000], ["M9", 180.200, 1069.000], ["M9", 180.200, 1075.000], ["M9", 180.200, 1081.000], ["M9", 217.700, 1069.000], ["M9", 217.700, 1075.000], ["M9", 217.700, 1081.000], ["M9", 230.200, 1069.000], ["M9", 230.200, 1075.000], ["M9", 230.200, 1081.000], ["M9", 267.700, 1069.000], ["M9", 267.700, 1075.000], ["M9", 267.700, 1081.000], ["M9", 280.200, 1069.000], ["M9", 280.200, 1075.000], ["M9", 280.200, 1081.000], ["M9", 317.700, 1069.000], ["M9", 317.700, 1075.000], ["M9", 317.700, 1081.000], ["M9", 330.200, 1069.000], ["M9", 330.200, 1075.000], ["M9", 330.200, 1081.000]]
sources.VSS = [["M9", 52.000, 44.000], ["M9", 52.000, 50.000], ["M9", 52.000, 56.000], ["M9", 102.000, 44.000], ["M9", 102.000, 50.000], ["M9", 102.000, 56.000], ["M9", 152.000, 44.000], ["M9", 152.000, 50.000], ["M9", 152.000, 56.000], ["M9", 202.000, 44.000], ["M9", 202.000, 50.000], ["M9", 202.000, 56.000], ["M9", 252.000, 44.000], ["M9", 252.000, 50.000], ["M9", 252.000, 56.000], ["M9", 302.000, 44.000], ["M9", 302.000, 50.000], ["M9", 302.000, 56.000], ["M9", 52.000, 94.000], ["M9", 52.000, 100.000], ["M9", 52.000, 106.000], ["M9", 102.000, 94.000], ["M9", 102.000, 100.000], ["M9", 102.000, 106.000], ["M9", 152.000, 94.000], ["M9", 152.000, 100.000], ["M9", 152.000, 106.000], ["M9", 202.000, 94.000], ["M9", 202.000, 100.000], ["M9", 202.000, 106.000], ["M9", 252.000, 94.000], ["M9", 252.000, 100.000], ["M9", 252.000, 106.000], ["M9", 302.000, 94.000], ["M9", 302.000, 100.000], ["M9", 302.000, 106.000], ["M9", 52.000, 144.000], ["M9", 52.000, 150.000], ["M9", 52.000, 156.000], ["M9", 102.000, 144.000], ["M9", 102.000, 150.000], ["M9", 102.000, 156.000], ["M9", 152.000, 144.000], ["M9", 152.000, 150.000], ["M9", 152.000, 156.000], ["M9", 202.000, 144.000], ["M9", 202.000, 150.000], ["M9", 202.000, 156.000], ["M9", 252.000, 144.000], ["M9", 252.000, 150.000], ["M9", 252.000, 156.000], ["M9", 302.000, 144.000], ["M9", 302.000, 150.000], ["M9", 302.000, 156.000], ["M9", 52.000, 194.000], ["M9", 52.000, 200.000], ["M9", 52.000, 206.000], ["M9", 102.000, 194.000], ["M9", 102.000, 200.000], ["M9", 102.000, 206.000], ["M9", 152.000, 194.000], ["M9", 152.000, 200.000], ["M9", 152.000, 206.000], ["M9", 202.000, 194.000], ["M9", 202.000, 200.000], ["M9", 202.000, 206.000], ["M9", 252.000, 194.000], ["M9", 252.000, 200.000], ["M9", 252.000, 206.000], ["M9", 302.000, 194.000], ["M9", 302.000, 200.000], ["M9", 302.000, 206.000], ["M9", 52.000, 244.000], ["M9", 52.000, 250.000], ["M9", 52.000, 256.000], ["M9", 102.000, 244.000], ["M9", 102.000, 250.000], ["M9", 102.000, 256.000], ["M9", 152.000, 244.000], ["M9", 152.000, 250.000], ["M9", 152.000, 256.000], ["M9", 202.000, 244.000], ["M9", 202.000, 250.000], ["M9", 202.000, 256.000], ["M9", 252.000, 244.000], ["M9", 252.000, 250.000], ["M9", 252.000, 256.000], ["M9", 302.000, 244.000], ["M9", 302.000, 250.000], ["M9", 302.000, 256.000], ["M9", 52.000, 294.000], ["M9", 52.000, 300.000], ["M9", 52.000, 306.000], ["M9", 102.000, 294.000], ["M9", 102.000, 300.000], ["M9", 102.000, 306.000], ["M9", 152.000, 294.000], ["M9", 152.000, 300.000], ["M9", 152.000, 306.000], ["M9", 202.000, 294.000], ["M9", 202.000, 300.000], ["M9", 202.000, 306.000], ["M9", 252.000, 294.000], ["M9", 252.000, 300.000], ["M9", 252.000, 306.000], ["M9", 302.000, 294.000], ["M9", 302.000, 300.000], ["M9", 302.000, 306.000], ["M9", 52.000, 344.000], ["M9", 52.000, 350.000], ["M9", 52.000, 356.000], ["M9", 102.000, 344.000], ["M9", 102.000, 350.000], ["M9", 102.000, 356.000], ["M9", 152.000, 344.000], ["M9", 152.000, 350.000], ["M9", 152.000, 356.000], ["M9", 202.000, 344.000], ["M9", 202.000, 350.000], ["M9", 202.000, 356.000], ["M9", 252.000, 344.000], ["M9", 252.000, 350.000], ["M9", 252.000, 356.000], ["M9", 302.000, 344.000], ["M9", 302.000, 350.000], ["M9", 302.000, 356.000], ["M9", 52.000, 394.000], ["M9", 52.000, 400.000], ["M9", 52.000, 406.000], ["M9", 102.000, 394.000], ["M9", 102.000, 400.000], ["M9", 102.000, 406.000], ["M9", 152.000, 394.000], ["M9", 152.000, 400.000], ["M9", 152.000, 406.000], ["M9", 202.000, 394.000], ["M9", 202.000, 400.000], ["M9", 202.000, 406.000], ["M9", 252.000, 394.000], ["M9", 252.000, 400.000], ["M9", 252.000, 406.000], ["M9", 302.000, 394.000], ["M9", 302.000, 400.000], ["M9", 302.000, 406.000], ["M9", 52.000, 444.000], ["M9", 52.000, 450.000], ["M9", 52.000, 456.000], ["M9", 102.000, 444.000], ["M9", 102.000, 450.000], ["M9", 102.000, 456.000], ["M9", 152.000, 444.000], ["M9", 152.000, 450.000], ["M9", 152.000, 456.000], ["M9", 202.000, 444.000], ["M9", 202.000, 450.000], ["M9", 202.000, 456.000], ["M9", 252.000, 444.000], ["M9", 252.000, 450.000], ["M9", 252.000, 456.000], ["M9", 302.000, 444.000], ["M9", 302.000, 450.000], ["M9", 302.000, 456.000], ["M9", 52.000, 494.000], ["M9", 52.000, 500.000], ["M9", 52.000, 506.000], ["M9", 102.000, 494.000], ["M9", 102.000, 500.000], ["M9", 102.000, 506.000], ["M9", 152.000, 494.000], ["M9", 152.000, 500.000], ["M9", 152.000, 506.000], ["M9", 202.000, 494.000], ["M9", 202.000, 500.000], ["M9", 202.000, 506.000], ["M9", 252.000, 494.000], ["M9", 252.000, 500.000], ["M9", 252.000, 506.000], ["M9", 302.000, 494.000], ["M9", 302.000, 500.000], ["M9", 302.000, 506.000], ["M9", 52.000, 544.000], ["M9", 52.000, 550.000], ["M9", 52.000, 556.000], ["M9", 102.000, 544.000], ["M9", 102.000, 550.000], ["M9", 102.000, 556.000], ["M9", 152.000, 544.000], ["M9", 152.000, 550.000], ["M9", 152.000, 556.000], ["M9", 202.000, 544.000], ["M9", 202.000, 550.000], ["M9", 202.000, 556.000], ["M9", 252.000, 544.000], ["M9", 252.000, 550.000], ["M9", 252.000, 556.000], ["M9", 302.000, 544.000], ["M9", 302.000, 550.000], ["M9", 302.000, 556.000], ["M9", 52.000, 594.000], ["M9", 52.000, 600.000], ["M9", 52.000, 606.000], ["M9", 102.000, 594.000], ["M9", 102.000, 600.000], ["M9", 102.000, 606.000], ["M9", 152.000, 594.000], ["M9", 152.000, 600.000], ["M9", 152.000, 606.000], ["M9", 202.000, 594.000], ["M9", 202.000, 600.000], ["M9", 202.000, 606.000], ["M9", 252.000, 594.000], ["M9", 252.000, 600.000], ["M9", 252.000, 606.000], ["M9", 302.000, 594.000], ["M9", 302.000, 600.000], ["M9", 302.000, 606.000], ["M9", 52.000, 644.000], ["M9", 52.000, 650.000], ["M9", 52.000, 656.000], ["M9", 102.000, 644.000], ["M9", 102.000, 650.000], ["M9", 102.000, 656.000], ["M9", 152.000, 644.000], ["M9", 152.000, 650.000], ["M9", 152.000, 656.000], ["M9", 202.000, 644.000], ["M9", 202.000, 650.000], ["M9", 202.000, 656.000], ["M9", 252.000, 644.000], ["M9", 252.000, 650.000], ["M9", 252.000, 656.000], ["M9", 302.000, 644.000], ["M9", 302.000, 650.000], ["M9", 302.000, 656.000], ["M9", 52.000, 694.000], ["M9", 52.000, 700.000], ["M9", 52.000, 706.000], ["M9", 102.000, 694.000], ["M9", 102.000, 700.000], ["M9", 102.000, 706.000], ["M9", 152.000, 694.000], ["M9", 152.000, 700.000], ["M9", 152.000, 706.000], ["M9", 202.000, 694.000], ["M9", 202.000, 700.000], ["M9", 202.000, 706.000], ["M9", 252.000, 694.000], ["M9", 252.000, 700.000], ["M9", 252.000, 706.000], ["M9", 302.000, 694.000], ["M9", 302.000, 700.000], ["M9", 302.000, 706.000], ["M9", 52.000, 744.000], ["M9", 52.000, 750.000], ["M9", 52.000, 756.000], ["M9", 102.000, 744.000], ["M9", 102.000, 750.000], ["M9", 102.000, 756.000], ["M9", 152.000, 744.000], ["M9", 152.000, 750.000], ["M9", 152.000, 756.000], ["M9", 202.000, 744.000], ["M9", 202.000, 750.000], ["M9", 202.000, 756.000], ["M9", 252.000, 744.000], ["M9", 252.000, 750.000], ["M9", 252.000, 756.000], ["M9", 302.000, 744.000], ["M9", 302.000, 750.000], ["M9", 302.000, 756.000], ["M9", 52.000, 794.000], ["M9", 52.000, 800.000], ["M9", 52.000, 806.000], ["M9", 102.000, 794.000], ["M9", 102.000, 800.000], ["M9", 102.000, 806.000], ["M9", 152.000, 794.000], ["M9", 152.000, 800.000], ["M9", 152.000, 806.000], ["M9", 202.000, 794.000], ["M9", 202.000, 800.000], ["M9", 202.000, 806.000], ["M9", 252.000, 794.000], ["M9", 252.000, 800.000], ["M9", 252.000, 806.000], ["M9", 302.000, 794.000], ["M9", 302.000, 800.000], ["M9", 302.000, 806.000], ["M9", 52.000, 844.000], ["M9", 52.000, 850.000], ["M9", 52.000, 856.000], ["M9", 102.000, 844.000], ["M9", 102.000, 850.000], ["M9", 102.000, 856.000], ["M9", 152.000, 844.000], ["M9", 152.000, 850.000], ["M9", 152.000, 856.000], ["M9", 202.000, 844.000], ["M9", 202.000, 850.000], ["M9", 202.000, 856.000], ["M9", 252.000, 844.000], ["M9", 252.000, 850.000], ["M9", 252.000, 856.000], ["M9", 302.000, 844.000], ["M9", 302.000, 850.000], ["M9", 302.000, 856.000], ["M9", 52.000, 894.000], ["M9", 52.000, 900.000], ["M9", 52.000, 906.000], ["M9", 102.000, 894.000], ["M9", 102.000, 900.000], ["M9", 102.000, 906.000], ["M9", 152.000, 894.000], ["M9", 152.000, 900.000], ["M9", 152.000, 906.000], ["M9", 202.000, 894.000], ["M9", 202.000, 900.000], ["M9", 202.000, 906.000], ["M9", 252.000, 894.000], ["M9", 252.000, 900.000], ["M9", 252.000, 906.000], ["M9", 302.000, 894.000], ["M9", 302.000, 900.000], ["M9", 302.000, 906.000], ["M9", 52.000, 944.000], ["M9", 52.000, 950.000], ["M9", 52.000, 956.000], ["M9", 102.000, 944.000], ["M9", 102.000, 950.000], ["M9", 102.000, 956.000], ["M9", 152.000, 944.000], ["M9", 152.000, 950.000], ["M9", 152.000, 956.000], ["M9", 202.000, 944.000], ["M9", 202.000, 950.000], ["M9", 202.000, 956.000], ["M9", 252.000, 944.000], ["M9", 252.000, 950.000], ["M9", 252.000, 956.000], ["M9", 302.000, 944.000], ["M9", 302.000, 950.000], ["M9", 302.000, 956.000], ["M9", 52.000, 994.000], ["M9", 52.000, 1000.000], ["M9", 52.000, 1006.000], ["M9", 102.000, 994.000], ["M9", 102.000, 1000.000], ["M9", 102.000, 1006.000], ["M9", 152.000, 994.000], ["M9", 152.000, 1000.000], ["M9", 152.000, 1006.000], ["M9", 202.000, 994.000], ["M9", 202.000, 1000.000], ["M9", 202.000, 1006.000], ["M9", 252.000, 994.000], ["M9", 252.000, 1000.000], ["M9", 252.000, 1006.000], ["M9", 302.000, 994.000], ["M9", 302.000, 1000.000], ["M9", 302.000, 1006.000], ["M9", 52.000, 1044.000], ["M9", 52.000, 1050.000], ["M9", 52.000, 1056.000], ["M9", 102.000, 1044.000], ["M9", 102.000, 1050.000], ["M9", 102.000, 1056.000], ["M9", 152.000, 1044.000], ["M9", 152.000, 1050.000], ["M9", 152.000, 1056.000], ["M9", 202.000, 1044.000], ["M9", 202.000, 1050.000], ["M9", 202.000, 1056.000], ["M9", 252.000, 1044.000], ["M9", 252.000, 1050.000], ["M9", 252.000, 1056.000], ["M9", 302.000, 1044.000], ["M9", 302.000, 1050.000], ["M9", 302.000, 1056.000]]

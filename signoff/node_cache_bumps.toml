# Bump feed points of the top's grid, written by its finishing stage
[power]
sources.VDD = [
    ["M9", 31.080, 19.000],
    ["M9", 31.080, 25.000],
    ["M9", 31.080, 31.000],
    ["M9", 23.080, 19.000],
    ["M9", 23.080, 25.000],
    ["M9", 23.080, 31.000],
    ["M9", 31.080, 119.000],
    ["M9", 31.080, 125.000],
    ["M9", 31.080, 131.000],
    ["M9", 23.080, 119.000],
    ["M9", 23.080, 125.000],
    ["M9", 23.080, 131.000],
    ["M9", 31.080, 219.000],
    ["M9", 31.080, 225.000],
    ["M9", 31.080, 231.000],
    ["M9", 23.080, 219.000],
    ["M9", 23.080, 225.000],
    ["M9", 23.080, 231.000],
    ["M9", 31.080, 319.000],
    ["M9", 31.080, 325.000],
    ["M9", 31.080, 331.000],
    ["M9", 23.080, 319.000],
    ["M9", 23.080, 325.000],
    ["M9", 23.080, 331.000],
    ["M9", 31.080, 419.000],
    ["M9", 31.080, 425.000],
    ["M9", 31.080, 431.000],
    ["M9", 23.080, 419.000],
    ["M9", 23.080, 425.000],
    ["M9", 23.080, 431.000],
    ["M9", 79.080, 69.000],
    ["M9", 79.080, 75.000],
    ["M9", 79.080, 81.000],
    ["M9", 71.080, 69.000],
    ["M9", 71.080, 75.000],
    ["M9", 71.080, 81.000],
    ["M9", 79.080, 169.000],
    ["M9", 79.080, 175.000],
    ["M9", 79.080, 181.000],
    ["M9", 71.080, 169.000],
    ["M9", 71.080, 175.000],
    ["M9", 71.080, 181.000],
    ["M9", 79.080, 269.000],
    ["M9", 79.080, 275.000],
    ["M9", 79.080, 281.000],
    ["M9", 71.080, 269.000],
    ["M9", 71.080, 275.000],
    ["M9", 71.080, 281.000],
    ["M9", 79.080, 369.000],
    ["M9", 79.080, 375.000],
    ["M9", 79.080, 381.000],
    ["M9", 71.080, 369.000],
    ["M9", 71.080, 375.000],
    ["M9", 71.080, 381.000],
    ["M9", 127.080, 19.000],
    ["M9", 127.080, 25.000],
    ["M9", 127.080, 31.000],
    ["M9", 119.080, 19.000],
    ["M9", 119.080, 25.000],
    ["M9", 119.080, 31.000],
    ["M9", 127.080, 119.000],
    ["M9", 127.080, 125.000],
    ["M9", 127.080, 131.000],
    ["M9", 119.080, 119.000],
    ["M9", 119.080, 125.000],
    ["M9", 119.080, 131.000],
    ["M9", 127.080, 219.000],
    ["M9", 127.080, 225.000],
    ["M9", 127.080, 231.000],
    ["M9", 119.080, 219.000],
    ["M9", 119.080, 225.000],
    ["M9", 119.080, 231.000],
    ["M9", 127.080, 319.000],
    ["M9", 127.080, 325.000],
    ["M9", 127.080, 331.000],
    ["M9", 119.080, 319.000],
    ["M9", 119.080, 325.000],
    ["M9", 119.080, 331.000],
    ["M9", 127.080, 419.000],
    ["M9", 127.080, 425.000],
    ["M9", 127.080, 431.000],
    ["M9", 119.080, 419.000],
    ["M9", 119.080, 425.000],
    ["M9", 119.080, 431.000],
    ["M9", 175.080, 69.000],
    ["M9", 175.080, 75.000],
    ["M9", 175.080, 81.000],
    ["M9", 175.080, 169.000],
    ["M9", 175.080, 175.000],
    ["M9", 175.080, 181.000],
    ["M9", 175.080, 269.000],
    ["M9", 175.080, 275.000],
    ["M9", 175.080, 281.000],
    ["M9", 175.080, 369.000],
    ["M9", 175.080, 375.000],
    ["M9", 175.080, 381.000],
    ["M9", 231.080, 19.000],
    ["M9", 231.080, 25.000],
    ["M9", 231.080, 31.000],
    ["M9", 223.080, 19.000],
    ["M9", 223.080, 25.000],
    ["M9", 223.080, 31.000],
    ["M9", 231.080, 119.000],
    ["M9", 231.080, 125.000],
    ["M9", 231.080, 131.000],
    ["M9", 223.080, 119.000],
    ["M9", 223.080, 125.000],
    ["M9", 223.080, 131.000],
    ["M9", 231.080, 219.000],
    ["M9", 231.080, 225.000],
    ["M9", 231.080, 231.000],
    ["M9", 223.080, 219.000],
    ["M9", 223.080, 225.000],
    ["M9", 223.080, 231.000],
    ["M9", 231.080, 319.000],
    ["M9", 231.080, 325.000],
    ["M9", 231.080, 331.000],
    ["M9", 223.080, 319.000],
    ["M9", 223.080, 325.000],
    ["M9", 223.080, 331.000],
    ["M9", 231.080, 419.000],
    ["M9", 231.080, 425.000],
    ["M9", 231.080, 431.000],
    ["M9", 223.080, 419.000],
    ["M9", 223.080, 425.000],
    ["M9", 223.080, 431.000],
    ["M9", 279.080, 69.000],
    ["M9", 279.080, 75.000],
    ["M9", 279.080, 81.000],
    ["M9", 271.080, 69.000],
    ["M9", 271.080, 75.000],
    ["M9", 271.080, 81.000],
    ["M9", 279.080, 169.000],
    ["M9", 279.080, 175.000],
    ["M9", 279.080, 181.000],
    ["M9", 271.080, 169.000],
    ["M9", 271.080, 175.000],
    ["M9", 271.080, 181.000],
    ["M9", 279.080, 269.000],
    ["M9", 279.080, 275.000],
    ["M9", 279.080, 281.000],
    ["M9", 271.080, 269.000],
    ["M9", 271.080, 275.000],
    ["M9", 271.080, 281.000],
    ["M9", 279.080, 369.000],
    ["M9", 279.080, 375.000],
    ["M9", 279.080, 381.000],
    ["M9", 271.080, 369.000],
    ["M9", 271.080, 375.000],
    ["M9", 271.080, 381.000],
    ["M9", 327.080, 19.000],
    ["M9", 327.080, 25.000],
    ["M9", 327.080, 31.000],
    ["M9", 319.080, 19.000],
    ["M9", 319.080, 25.000],
    ["M9", 319.080, 31.000],
    ["M9", 327.080, 119.000],
    ["M9", 327.080, 125.000],
    ["M9", 327.080, 131.000],
    ["M9", 319.080, 119.000],
    ["M9", 319.080, 125.000],
    ["M9", 319.080, 131.000],
    ["M9", 327.080, 219.000],
    ["M9", 327.080, 225.000],
    ["M9", 327.080, 231.000],
    ["M9", 319.080, 219.000],
    ["M9", 319.080, 225.000],
    ["M9", 319.080, 231.000],
    ["M9", 327.080, 319.000],
    ["M9", 327.080, 325.000],
    ["M9", 327.080, 331.000],
    ["M9", 319.080, 319.000],
    ["M9", 319.080, 325.000],
    ["M9", 319.080, 331.000],
    ["M9", 327.080, 419.000],
    ["M9", 327.080, 425.000],
    ["M9", 327.080, 431.000],
    ["M9", 319.080, 419.000],
    ["M9", 319.080, 425.000],
    ["M9", 319.080, 431.000],
    ["M9", 375.080, 69.000],
    ["M9", 375.080, 75.000],
    ["M9", 375.080, 81.000],
    ["M9", 375.080, 169.000],
    ["M9", 375.080, 175.000],
    ["M9", 375.080, 181.000],
    ["M9", 431.080, 19.000],
    ["M9", 431.080, 25.000],
    ["M9", 431.080, 31.000],
    ["M9", 423.080, 19.000],
    ["M9", 423.080, 25.000],
    ["M9", 423.080, 31.000],
    ["M9", 431.080, 119.000],
    ["M9", 431.080, 125.000],
    ["M9", 431.080, 131.000],
    ["M9", 423.080, 119.000],
    ["M9", 423.080, 125.000],
    ["M9", 423.080, 131.000],
    ["M9", 479.080, 69.000],
    ["M9", 479.080, 75.000],
    ["M9", 479.080, 81.000],
    ["M9", 471.080, 69.000],
    ["M9", 471.080, 75.000],
    ["M9", 471.080, 81.000],
    ["M9", 479.080, 169.000],
    ["M9", 479.080, 175.000],
    ["M9", 479.080, 181.000],
    ["M9", 471.080, 169.000],
    ["M9", 471.080, 175.000],
    ["M9", 471.080, 181.000],
    ["M9", 527.080, 19.000],
    ["M9", 527.080, 25.000],
    ["M9", 527.080, 31.000],
    ["M9", 519.080, 19.000],
    ["M9", 519.080, 25.000],
    ["M9", 519.080, 31.000],
    ["M9", 527.080, 119.000],
    ["M9", 527.080, 125.000],
    ["M9", 527.080, 131.000],
    ["M9", 519.080, 119.000],
    ["M9", 519.080, 125.000],
    ["M9", 519.080, 131.000],
    ["M9", 575.080, 69.000],
    ["M9", 575.080, 75.000],
    ["M9", 575.080, 81.000],
    ["M9", 575.080, 169.000],
    ["M9", 575.080, 175.000],
    ["M9", 575.080, 181.000],
    ["M9", 631.080, 19.000],
    ["M9", 631.080, 25.000],
    ["M9", 631.080, 31.000],
    ["M9", 623.080, 19.000],
    ["M9", 623.080, 25.000],
    ["M9", 623.080, 31.000],
    ["M9", 631.080, 119.000],
    ["M9", 631.080, 125.000],
    ["M9", 631.080, 131.000],
    ["M9", 623.080, 119.000],
    ["M9", 623.080, 125.000],
    ["M9", 623.080, 131.000],
    ["M9", 679.080, 69.000],
    ["M9", 679.080, 75.000],
    ["M9", 679.080, 81.000],
    ["M9", 671.080, 69.000],
    ["M9", 671.080, 75.000],
    ["M9", 671.080, 81.000],
    ["M9", 679.080, 169.000],
    ["M9", 679.080, 175.000],
    ["M9", 679.080, 181.000],
    ["M9", 671.080, 169.000],
    ["M9", 671.080, 175.000],
    ["M9", 671.080, 181.000],
    ["M9", 727.080, 19.000],
    ["M9", 727.080, 25.000],
    ["M9", 727.080, 31.000],
    ["M9", 719.080, 19.000],
    ["M9", 719.080, 25.000],
    ["M9", 719.080, 31.000],
    ["M9", 727.080, 119.000],
    ["M9", 727.080, 125.000],
    ["M9", 727.080, 131.000],
    ["M9", 719.080, 119.000],
    ["M9", 719.080, 125.000],
    ["M9", 719.080, 131.000],
]
sources.VSS = [
    ["M9", 27.080, 69.000],
    ["M9", 27.080, 75.000],
    ["M9", 27.080, 81.000],
    ["M9", 19.080, 69.000],
    ["M9", 19.080, 75.000],
    ["M9", 19.080, 81.000],
    ["M9", 27.080, 169.000],
    ["M9", 27.080, 175.000],
    ["M9", 27.080, 181.000],
    ["M9", 19.080, 169.000],
    ["M9", 19.080, 175.000],
    ["M9", 19.080, 181.000],
    ["M9", 27.080, 269.000],
    ["M9", 27.080, 275.000],
    ["M9", 27.080, 281.000],
    ["M9", 19.080, 269.000],
    ["M9", 19.080, 275.000],
    ["M9", 19.080, 281.000],
    ["M9", 27.080, 369.000],
    ["M9", 27.080, 375.000],
    ["M9", 27.080, 381.000],
    ["M9", 19.080, 369.000],
    ["M9", 19.080, 375.000],
    ["M9", 19.080, 381.000],
    ["M9", 75.080, 19.000],
    ["M9", 75.080, 25.000],
    ["M9", 75.080, 31.000],
    ["M9", 75.080, 119.000],
    ["M9", 75.080, 125.000],
    ["M9", 75.080, 131.000],
    ["M9", 75.080, 219.000],
    ["M9", 75.080, 225.000],
    ["M9", 75.080, 231.000],
    ["M9", 75.080, 319.000],
    ["M9", 75.080, 325.000],
    ["M9", 75.080, 331.000],
    ["M9", 75.080, 419.000],
    ["M9", 75.080, 425.000],
    ["M9", 75.080, 431.000],
    ["M9", 131.080, 69.000],
    ["M9", 131.080, 75.000],
    ["M9", 131.080, 81.000],
    ["M9", 123.080, 69.000],
    ["M9", 123.080, 75.000],
    ["M9", 123.080, 81.000],
    ["M9", 131.080, 169.000],
    ["M9", 131.080, 175.000],
    ["M9", 131.080, 181.000],
    ["M9", 123.080, 169.000],
    ["M9", 123.080, 175.000],
    ["M9", 123.080, 181.000],
    ["M9", 131.080, 269.000],
    ["M9", 131.080, 275.000],
    ["M9", 131.080, 281.000],
    ["M9", 123.080, 269.000],
    ["M9", 123.080, 275.000],
    ["M9", 123.080, 281.000],
    ["M9", 131.080, 369.000],
    ["M9", 131.080, 375.000],
    ["M9", 131.080, 381.000],
    ["M9", 123.080, 369.000],
    ["M9", 123.080, 375.000],
    ["M9", 123.080, 381.000],
    ["M9", 179.080, 19.000],
    ["M9", 179.080, 25.000],
    ["M9", 179.080, 31.000],
    ["M9", 171.080, 19.000],
    ["M9", 171.080, 25.000],
    ["M9", 171.080, 31.000],
    ["M9", 179.080, 119.000],
    ["M9", 179.080, 125.000],
    ["M9", 179.080, 131.000],
    ["M9", 171.080, 119.000],
    ["M9", 171.080, 125.000],
    ["M9", 171.080, 131.000],
    ["M9", 179.080, 219.000],
    ["M9", 179.080, 225.000],
    ["M9", 179.080, 231.000],
    ["M9", 171.080, 219.000],
    ["M9", 171.080, 225.000],
    ["M9", 171.080, 231.000],
    ["M9", 179.080, 319.000],
    ["M9", 179.080, 325.000],
    ["M9", 179.080, 331.000],
    ["M9", 171.080, 319.000],
    ["M9", 171.080, 325.000],
    ["M9", 171.080, 331.000],
    ["M9", 179.080, 419.000],
    ["M9", 179.080, 425.000],
    ["M9", 179.080, 431.000],
    ["M9", 171.080, 419.000],
    ["M9", 171.080, 425.000],
    ["M9", 171.080, 431.000],
    ["M9", 227.080, 69.000],
    ["M9", 227.080, 75.000],
    ["M9", 227.080, 81.000],
    ["M9", 219.080, 69.000],
    ["M9", 219.080, 75.000],
    ["M9", 219.080, 81.000],
    ["M9", 227.080, 169.000],
    ["M9", 227.080, 175.000],
    ["M9", 227.080, 181.000],
    ["M9", 219.080, 169.000],
    ["M9", 219.080, 175.000],
    ["M9", 219.080, 181.000],
    ["M9", 227.080, 269.000],
    ["M9", 227.080, 275.000],
    ["M9", 227.080, 281.000],
    ["M9", 219.080, 269.000],
    ["M9", 219.080, 275.000],
    ["M9", 219.080, 281.000],
    ["M9", 227.080, 369.000],
    ["M9", 227.080, 375.000],
    ["M9", 227.080, 381.000],
    ["M9", 219.080, 369.000],
    ["M9", 219.080, 375.000],
    ["M9", 219.080, 381.000],
    ["M9", 275.080, 19.000],
    ["M9", 275.080, 25.000],
    ["M9", 275.080, 31.000],
    ["M9", 275.080, 119.000],
    ["M9", 275.080, 125.000],
    ["M9", 275.080, 131.000],
    ["M9", 275.080, 219.000],
    ["M9", 275.080, 225.000],
    ["M9", 275.080, 231.000],
    ["M9", 275.080, 319.000],
    ["M9", 275.080, 325.000],
    ["M9", 275.080, 331.000],
    ["M9", 275.080, 419.000],
    ["M9", 275.080, 425.000],
    ["M9", 275.080, 431.000],
    ["M9", 331.080, 69.000],
    ["M9", 331.080, 75.000],
    ["M9", 331.080, 81.000],
    ["M9", 323.080, 69.000],
    ["M9", 323.080, 75.000],
    ["M9", 323.080, 81.000],
    ["M9", 331.080, 169.000],
    ["M9", 331.080, 175.000],
    ["M9", 331.080, 181.000],
    ["M9", 323.080, 169.000],
    ["M9", 323.080, 175.000],
    ["M9", 323.080, 181.000],
    ["M9", 331.080, 269.000],
    ["M9", 331.080, 275.000],
    ["M9", 331.080, 281.000],
    ["M9", 323.080, 269.000],
    ["M9", 323.080, 275.000],
    ["M9", 323.080, 281.000],
    ["M9", 331.080, 369.000],
    ["M9", 331.080, 375.000],
    ["M9", 331.080, 381.000],
    ["M9", 323.080, 369.000],
    ["M9", 323.080, 375.000],
    ["M9", 323.080, 381.000],
    ["M9", 379.080, 19.000],
    ["M9", 379.080, 25.000],
    ["M9", 379.080, 31.000],
    ["M9", 371.080, 19.000],
    ["M9", 371.080, 25.000],
    ["M9", 371.080, 31.000],
    ["M9", 379.080, 119.000],
    ["M9", 379.080, 125.000],
    ["M9", 379.080, 131.000],
    ["M9", 371.080, 119.000],
    ["M9", 371.080, 125.000],
    ["M9", 371.080, 131.000],
    ["M9", 427.080, 69.000],
    ["M9", 427.080, 75.000],
    ["M9", 427.080, 81.000],
    ["M9", 419.080, 69.000],
    ["M9", 419.080, 75.000],
    ["M9", 419.080, 81.000],
    ["M9", 427.080, 169.000],
    ["M9", 427.080, 175.000],
    ["M9", 427.080, 181.000],
    ["M9", 419.080, 169.000],
    ["M9", 419.080, 175.000],
    ["M9", 419.080, 181.000],
    ["M9", 475.080, 19.000],
    ["M9", 475.080, 25.000],
    ["M9", 475.080, 31.000],
    ["M9", 475.080, 119.000],
    ["M9", 475.080, 125.000],
    ["M9", 475.080, 131.000],
    ["M9", 531.080, 69.000],
    ["M9", 531.080, 75.000],
    ["M9", 531.080, 81.000],
    ["M9", 523.080, 69.000],
    ["M9", 523.080, 75.000],
    ["M9", 523.080, 81.000],
    ["M9", 531.080, 169.000],
    ["M9", 531.080, 175.000],
    ["M9", 531.080, 181.000],
    ["M9", 523.080, 169.000],
    ["M9", 523.080, 175.000],
    ["M9", 523.080, 181.000],
    ["M9", 579.080, 19.000],
    ["M9", 579.080, 25.000],
    ["M9", 579.080, 31.000],
    ["M9", 571.080, 19.000],
    ["M9", 571.080, 25.000],
    ["M9", 571.080, 31.000],
    ["M9", 579.080, 119.000],
    ["M9", 579.080, 125.000],
    ["M9", 579.080, 131.000],
    ["M9", 571.080, 119.000],
    ["M9", 571.080, 125.000],
    ["M9", 571.080, 131.000],
    ["M9", 627.080, 69.000],
    ["M9", 627.080, 75.000],
    ["M9", 627.080, 81.000],
    ["M9", 619.080, 69.000],
    ["M9", 619.080, 75.000],
    ["M9", 619.080, 81.000],
    ["M9", 627.080, 169.000],
    ["M9", 627.080, 175.000],
    ["M9", 627.080, 181.000],
    ["M9", 619.080, 169.000],
    ["M9", 619.080, 175.000],
    ["M9", 619.080, 181.000],
    ["M9", 675.080, 19.000],
    ["M9", 675.080, 25.000],
    ["M9", 675.080, 31.000],
    ["M9", 675.080, 119.000],
    ["M9", 675.080, 125.000],
    ["M9", 675.080, 131.000],
    ["M9", 731.080, 69.000],
    ["M9", 731.080, 75.000],
    ["M9", 731.080, 81.000],
    ["M9", 723.080, 69.000],
    ["M9", 723.080, 75.000],
    ["M9", 723.080, 81.000],
    ["M9", 731.080, 169.000],
    ["M9", 731.080, 175.000],
    ["M9", 731.080, 181.000],
    ["M9", 723.080, 169.000],
    ["M9", 723.080, 175.000],
    ["M9", 723.080, 181.000],
]

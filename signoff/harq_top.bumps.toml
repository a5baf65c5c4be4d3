[power]
sources.VDD = [
    ["M9", 20.280, 19.000],
    ["M9", 20.280, 25.000],
    ["M9", 20.280, 31.000],
    ["M9", 31.080, 19.000],
    ["M9", 31.080, 25.000],
    ["M9", 31.080, 31.000],
    ["M9", 74.280, 19.000],
    ["M9", 74.280, 25.000],
    ["M9", 74.280, 31.000],
    ["M9", 117.480, 19.000],
    ["M9", 117.480, 25.000],
    ["M9", 117.480, 31.000],
    ["M9", 128.280, 19.000],
    ["M9", 128.280, 25.000],
    ["M9", 128.280, 31.000],
    ["M9", 171.480, 19.000],
    ["M9", 171.480, 25.000],
    ["M9", 171.480, 31.000],
    ["M9", 182.280, 19.000],
    ["M9", 182.280, 25.000],
    ["M9", 182.280, 31.000],
    ["M9", 225.480, 19.000],
    ["M9", 225.480, 25.000],
    ["M9", 225.480, 31.000],
    ["M9", 268.680, 19.000],
    ["M9", 268.680, 25.000],
    ["M9", 268.680, 31.000],
    ["M9", 279.480, 19.000],
    ["M9", 279.480, 25.000],
    ["M9", 279.480, 31.000],
    ["M9", 322.680, 19.000],
    ["M9", 322.680, 25.000],
    ["M9", 322.680, 31.000],
    ["M9", 376.680, 19.000],
    ["M9", 376.680, 25.000],
    ["M9", 376.680, 31.000],
    ["M9", 419.880, 19.000],
    ["M9", 419.880, 25.000],
    ["M9", 419.880, 31.000],
    ["M9", 430.680, 19.000],
    ["M9", 430.680, 25.000],
    ["M9", 430.680, 31.000],
    ["M9", 473.880, 19.000],
    ["M9", 473.880, 25.000],
    ["M9", 473.880, 31.000],
    ["M9", 517.080, 19.000],
    ["M9", 517.080, 25.000],
    ["M9", 517.080, 31.000],
    ["M9", 527.880, 19.000],
    ["M9", 527.880, 25.000],
    ["M9", 527.880, 31.000],
    ["M9", 571.080, 19.000],
    ["M9", 571.080, 25.000],
    ["M9", 571.080, 31.000],
    ["M9", 581.880, 19.000],
    ["M9", 581.880, 25.000],
    ["M9", 581.880, 31.000],
    ["M9", 20.280, 69.000],
    ["M9", 20.280, 75.000],
    ["M9", 20.280, 81.000],
    ["M9", 31.080, 69.000],
    ["M9", 31.080, 75.000],
    ["M9", 31.080, 81.000],
    ["M9", 74.280, 69.000],
    ["M9", 74.280, 75.000],
    ["M9", 74.280, 81.000],
    ["M9", 117.480, 69.000],
    ["M9", 117.480, 75.000],
    ["M9", 117.480, 81.000],
    ["M9", 128.280, 69.000],
    ["M9", 128.280, 75.000],
    ["M9", 128.280, 81.000],
    ["M9", 171.480, 69.000],
    ["M9", 171.480, 75.000],
    ["M9", 171.480, 81.000],
    ["M9", 182.280, 69.000],
    ["M9", 182.280, 75.000],
    ["M9", 182.280, 81.000],
    ["M9", 225.480, 69.000],
    ["M9", 225.480, 75.000],
    ["M9", 225.480, 81.000],
    ["M9", 268.680, 69.000],
    ["M9", 268.680, 75.000],
    ["M9", 268.680, 81.000],
    ["M9", 279.480, 69.000],
    ["M9", 279.480, 75.000],
    ["M9", 279.480, 81.000],
    ["M9", 322.680, 69.000],
    ["M9", 322.680, 75.000],
    ["M9", 322.680, 81.000],
    ["M9", 376.680, 69.000],
    ["M9", 376.680, 75.000],
    ["M9", 376.680, 81.000],
    ["M9", 419.880, 69.000],
    ["M9", 419.880, 75.000],
    ["M9", 419.880, 81.000],
    ["M9", 430.680, 69.000],
    ["M9", 430.680, 75.000],
    ["M9", 430.680, 81.000],
    ["M9", 473.880, 69.000],
    ["M9", 473.880, 75.000],
    ["M9", 473.880, 81.000],
    ["M9", 517.080, 69.000],
    ["M9", 517.080, 75.000],
    ["M9", 517.080, 81.000],
    ["M9", 527.880, 69.000],
    ["M9", 527.880, 75.000],
    ["M9", 527.880, 81.000],
    ["M9", 571.080, 69.000],
    ["M9", 571.080, 75.000],
    ["M9", 571.080, 81.000],
    ["M9", 581.880, 69.000],
    ["M9", 581.880, 75.000],
    ["M9", 581.880, 81.000],
    ["M9", 20.280, 119.000],
    ["M9", 20.280, 125.000],
    ["M9", 20.280, 131.000],
    ["M9", 31.080, 119.000],
    ["M9", 31.080, 125.000],
    ["M9", 31.080, 131.000],
    ["M9", 74.280, 119.000],
    ["M9", 74.280, 125.000],
    ["M9", 74.280, 131.000],
    ["M9", 117.480, 119.000],
    ["M9", 117.480, 125.000],
    ["M9", 117.480, 131.000],
    ["M9", 128.280, 119.000],
    ["M9", 128.280, 125.000],
    ["M9", 128.280, 131.000],
    ["M9", 171.480, 119.000],
    ["M9", 171.480, 125.000],
    ["M9", 171.480, 131.000],
    ["M9", 182.280, 119.000],
    ["M9", 182.280, 125.000],
    ["M9", 182.280, 131.000],
    ["M9", 225.480, 119.000],
    ["M9", 225.480, 125.000],
    ["M9", 225.480, 131.000],
    ["M9", 268.680, 119.000],
    ["M9", 268.680, 125.000],
    ["M9", 268.680, 131.000],
    ["M9", 279.480, 119.000],
    ["M9", 279.480, 125.000],
    ["M9", 279.480, 131.000],
    ["M9", 322.680, 119.000],
    ["M9", 322.680, 125.000],
    ["M9", 322.680, 131.000],
    ["M9", 376.680, 119.000],
    ["M9", 376.680, 125.000],
    ["M9", 376.680, 131.000],
    ["M9", 419.880, 119.000],
    ["M9", 419.880, 125.000],
    ["M9", 419.880, 131.000],
    ["M9", 430.680, 119.000],
    ["M9", 430.680, 125.000],
    ["M9", 430.680, 131.000],
    ["M9", 473.880, 119.000],
    ["M9", 473.880, 125.000],
    ["M9", 473.880, 131.000],
    ["M9", 517.080, 119.000],
    ["M9", 517.080, 125.000],
    ["M9", 517.080, 131.000],
    ["M9", 527.880, 119.000],
    ["M9", 527.880, 125.000],
    ["M9", 527.880, 131.000],
    ["M9", 571.080, 119.000],
    ["M9", 571.080, 125.000],
    ["M9", 571.080, 131.000],
    ["M9", 581.880, 119.000],
    ["M9", 581.880, 125.000],
    ["M9", 581.880, 131.000],
    ["M9", 20.280, 169.000],
    ["M9", 20.280, 175.000],
    ["M9", 20.280, 181.000],
    ["M9", 31.080, 169.000],
    ["M9", 31.080, 175.000],
    ["M9", 31.080, 181.000],
    ["M9", 74.280, 169.000],
    ["M9", 74.280, 175.000],
    ["M9", 74.280, 181.000],
    ["M9", 117.480, 169.000],
    ["M9", 117.480, 175.000],
    ["M9", 117.480, 181.000],
    ["M9", 128.280, 169.000],
    ["M9", 128.280, 175.000],
    ["M9", 128.280, 181.000],
    ["M9", 171.480, 169.000],
    ["M9", 171.480, 175.000],
    ["M9", 171.480, 181.000],
    ["M9", 182.280, 169.000],
    ["M9", 182.280, 175.000],
    ["M9", 182.280, 181.000],
    ["M9", 225.480, 169.000],
    ["M9", 225.480, 175.000],
    ["M9", 225.480, 181.000],
    ["M9", 268.680, 169.000],
    ["M9", 268.680, 175.000],
    ["M9", 268.680, 181.000],
    ["M9", 279.480, 169.000],
    ["M9", 279.480, 175.000],
    ["M9", 279.480, 181.000],
    ["M9", 322.680, 169.000],
    ["M9", 322.680, 175.000],
    ["M9", 322.680, 181.000],
    ["M9", 376.680, 169.000],
    ["M9", 376.680, 175.000],
    ["M9", 376.680, 181.000],
    ["M9", 419.880, 169.000],
    ["M9", 419.880, 175.000],
    ["M9", 419.880, 181.000],
    ["M9", 430.680, 169.000],
    ["M9", 430.680, 175.000],
    ["M9", 430.680, 181.000],
    ["M9", 473.880, 169.000],
    ["M9", 473.880, 175.000],
    ["M9", 473.880, 181.000],
    ["M9", 517.080, 169.000],
    ["M9", 517.080, 175.000],
    ["M9", 517.080, 181.000],
    ["M9", 527.880, 169.000],
    ["M9", 527.880, 175.000],
    ["M9", 527.880, 181.000],
    ["M9", 571.080, 169.000],
    ["M9", 571.080, 175.000],
    ["M9", 571.080, 181.000],
    ["M9", 581.880, 169.000],
    ["M9", 581.880, 175.000],
    ["M9", 581.880, 181.000],
    ["M9", 20.280, 219.000],
    ["M9", 20.280, 225.000],
    ["M9", 20.280, 231.000],
    ["M9", 31.080, 219.000],
    ["M9", 31.080, 225.000],
    ["M9", 31.080, 231.000],
    ["M9", 74.280, 219.000],
    ["M9", 74.280, 225.000],
    ["M9", 74.280, 231.000],
    ["M9", 117.480, 219.000],
    ["M9", 117.480, 225.000],
    ["M9", 117.480, 231.000],
    ["M9", 128.280, 219.000],
    ["M9", 128.280, 225.000],
    ["M9", 128.280, 231.000],
    ["M9", 171.480, 219.000],
    ["M9", 171.480, 225.000],
    ["M9", 171.480, 231.000],
    ["M9", 182.280, 219.000],
    ["M9", 182.280, 225.000],
    ["M9", 182.280, 231.000],
    ["M9", 225.480, 219.000],
    ["M9", 225.480, 225.000],
    ["M9", 225.480, 231.000],
    ["M9", 268.680, 219.000],
    ["M9", 268.680, 225.000],
    ["M9", 268.680, 231.000],
    ["M9", 279.480, 219.000],
    ["M9", 279.480, 225.000],
    ["M9", 279.480, 231.000],
    ["M9", 322.680, 219.000],
    ["M9", 322.680, 225.000],
    ["M9", 322.680, 231.000],
    ["M9", 376.680, 219.000],
    ["M9", 376.680, 225.000],
    ["M9", 376.680, 231.000],
    ["M9", 419.880, 219.000],
    ["M9", 419.880, 225.000],
    ["M9", 419.880, 231.000],
    ["M9", 430.680, 219.000],
    ["M9", 430.680, 225.000],
    ["M9", 430.680, 231.000],
    ["M9", 473.880, 219.000],
    ["M9", 473.880, 225.000],
    ["M9", 473.880, 231.000],
    ["M9", 517.080, 219.000],
    ["M9", 517.080, 225.000],
    ["M9", 517.080, 231.000],
    ["M9", 527.880, 219.000],
    ["M9", 527.880, 225.000],
    ["M9", 527.880, 231.000],
    ["M9", 571.080, 219.000],
    ["M9", 571.080, 225.000],
    ["M9", 571.080, 231.000],
    ["M9", 581.880, 219.000],
    ["M9", 581.880, 225.000],
    ["M9", 581.880, 231.000],
]
sources.VSS = [
    ["M9", 47.280, 19.000],
    ["M9", 47.280, 25.000],
    ["M9", 47.280, 31.000],
    ["M9", 101.280, 19.000],
    ["M9", 101.280, 25.000],
    ["M9", 101.280, 31.000],
    ["M9", 144.480, 19.000],
    ["M9", 144.480, 25.000],
    ["M9", 144.480, 31.000],
    ["M9", 155.280, 19.000],
    ["M9", 155.280, 25.000],
    ["M9", 155.280, 31.000],
    ["M9", 198.480, 19.000],
    ["M9", 198.480, 25.000],
    ["M9", 198.480, 31.000],
    ["M9", 252.480, 19.000],
    ["M9", 252.480, 25.000],
    ["M9", 252.480, 31.000],
    ["M9", 295.680, 19.000],
    ["M9", 295.680, 25.000],
    ["M9", 295.680, 31.000],
    ["M9", 306.480, 19.000],
    ["M9", 306.480, 25.000],
    ["M9", 306.480, 31.000],
    ["M9", 349.680, 19.000],
    ["M9", 349.680, 25.000],
    ["M9", 349.680, 31.000],
    ["M9", 392.880, 19.000],
    ["M9", 392.880, 25.000],
    ["M9", 392.880, 31.000],
    ["M9", 403.680, 19.000],
    ["M9", 403.680, 25.000],
    ["M9", 403.680, 31.000],
    ["M9", 446.880, 19.000],
    ["M9", 446.880, 25.000],
    ["M9", 446.880, 31.000],
    ["M9", 457.680, 19.000],
    ["M9", 457.680, 25.000],
    ["M9", 457.680, 31.000],
    ["M9", 500.880, 19.000],
    ["M9", 500.880, 25.000],
    ["M9", 500.880, 31.000],
    ["M9", 544.080, 19.000],
    ["M9", 544.080, 25.000],
    ["M9", 544.080, 31.000],
    ["M9", 554.880, 19.000],
    ["M9", 554.880, 25.000],
    ["M9", 554.880, 31.000],
    ["M9", 598.080, 19.000],
    ["M9", 598.080, 25.000],
    ["M9", 598.080, 31.000],
    ["M9", 47.280, 69.000],
    ["M9", 47.280, 75.000],
    ["M9", 47.280, 81.000],
    ["M9", 101.280, 69.000],
    ["M9", 101.280, 75.000],
    ["M9", 101.280, 81.000],
    ["M9", 144.480, 69.000],
    ["M9", 144.480, 75.000],
    ["M9", 144.480, 81.000],
    ["M9", 155.280, 69.000],
    ["M9", 155.280, 75.000],
    ["M9", 155.280, 81.000],
    ["M9", 198.480, 69.000],
    ["M9", 198.480, 75.000],
    ["M9", 198.480, 81.000],
    ["M9", 252.480, 69.000],
    ["M9", 252.480, 75.000],
    ["M9", 252.480, 81.000],
    ["M9", 295.680, 69.000],
    ["M9", 295.680, 75.000],
    ["M9", 295.680, 81.000],
    ["M9", 306.480, 69.000],
    ["M9", 306.480, 75.000],
    ["M9", 306.480, 81.000],
    ["M9", 349.680, 69.000],
    ["M9", 349.680, 75.000],
    ["M9", 349.680, 81.000],
    ["M9", 392.880, 69.000],
    ["M9", 392.880, 75.000],
    ["M9", 392.880, 81.000],
    ["M9", 403.680, 69.000],
    ["M9", 403.680, 75.000],
    ["M9", 403.680, 81.000],
    ["M9", 446.880, 69.000],
    ["M9", 446.880, 75.000],
    ["M9", 446.880, 81.000],
    ["M9", 457.680, 69.000],
    ["M9", 457.680, 75.000],
    ["M9", 457.680, 81.000],
    ["M9", 500.880, 69.000],
    ["M9", 500.880, 75.000],
    ["M9", 500.880, 81.000],
    ["M9", 544.080, 69.000],
    ["M9", 544.080, 75.000],
    ["M9", 544.080, 81.000],
    ["M9", 554.880, 69.000],
    ["M9", 554.880, 75.000],
    ["M9", 554.880, 81.000],
    ["M9", 598.080, 69.000],
    ["M9", 598.080, 75.000],
    ["M9", 598.080, 81.000],
    ["M9", 47.280, 119.000],
    ["M9", 47.280, 125.000],
    ["M9", 47.280, 131.000],
    ["M9", 101.280, 119.000],
    ["M9", 101.280, 125.000],
    ["M9", 101.280, 131.000],
    ["M9", 144.480, 119.000],
    ["M9", 144.480, 125.000],
    ["M9", 144.480, 131.000],
    ["M9", 155.280, 119.000],
    ["M9", 155.280, 125.000],
    ["M9", 155.280, 131.000],
    ["M9", 198.480, 119.000],
    ["M9", 198.480, 125.000],
    ["M9", 198.480, 131.000],
    ["M9", 252.480, 119.000],
    ["M9", 252.480, 125.000],
    ["M9", 252.480, 131.000],
    ["M9", 295.680, 119.000],
    ["M9", 295.680, 125.000],
    ["M9", 295.680, 131.000],
    ["M9", 306.480, 119.000],
    ["M9", 306.480, 125.000],
    ["M9", 306.480, 131.000],
    ["M9", 349.680, 119.000],
    ["M9", 349.680, 125.000],
    ["M9", 349.680, 131.000],
    ["M9", 392.880, 119.000],
    ["M9", 392.880, 125.000],
    ["M9", 392.880, 131.000],
    ["M9", 403.680, 119.000],
    ["M9", 403.680, 125.000],
    ["M9", 403.680, 131.000],
    ["M9", 446.880, 119.000],
    ["M9", 446.880, 125.000],
    ["M9", 446.880, 131.000],
    ["M9", 457.680, 119.000],
    ["M9", 457.680, 125.000],
    ["M9", 457.680, 131.000],
    ["M9", 500.880, 119.000],
    ["M9", 500.880, 125.000],
    ["M9", 500.880, 131.000],
    ["M9", 544.080, 119.000],
    ["M9", 544.080, 125.000],
    ["M9", 544.080, 131.000],
    ["M9", 554.880, 119.000],
    ["M9", 554.880, 125.000],
    ["M9", 554.880, 131.000],
    ["M9", 598.080, 119.000],
    ["M9", 598.080, 125.000],
    ["M9", 598.080, 131.000],
    ["M9", 47.280, 169.000],
    ["M9", 47.280, 175.000],
    ["M9", 47.280, 181.000],
    ["M9", 101.280, 169.000],
    ["M9", 101.280, 175.000],
    ["M9", 101.280, 181.000],
    ["M9", 144.480, 169.000],
    ["M9", 144.480, 175.000],
    ["M9", 144.480, 181.000],
    ["M9", 155.280, 169.000],
    ["M9", 155.280, 175.000],
    ["M9", 155.280, 181.000],
    ["M9", 198.480, 169.000],
    ["M9", 198.480, 175.000],
    ["M9", 198.480, 181.000],
    ["M9", 252.480, 169.000],
    ["M9", 252.480, 175.000],
    ["M9", 252.480, 181.000],
    ["M9", 295.680, 169.000],
    ["M9", 295.680, 175.000],
    ["M9", 295.680, 181.000],
    ["M9", 306.480, 169.000],
    ["M9", 306.480, 175.000],
    ["M9", 306.480, 181.000],
    ["M9", 349.680, 169.000],
    ["M9", 349.680, 175.000],
    ["M9", 349.680, 181.000],
    ["M9", 392.880, 169.000],
    ["M9", 392.880, 175.000],
    ["M9", 392.880, 181.000],
    ["M9", 403.680, 169.000],
    ["M9", 403.680, 175.000],
    ["M9", 403.680, 181.000],
    ["M9", 446.880, 169.000],
    ["M9", 446.880, 175.000],
    ["M9", 446.880, 181.000],
    ["M9", 457.680, 169.000],
    ["M9", 457.680, 175.000],
    ["M9", 457.680, 181.000],
    ["M9", 500.880, 169.000],
    ["M9", 500.880, 175.000],
    ["M9", 500.880, 181.000],
    ["M9", 544.080, 169.000],
    ["M9", 544.080, 175.000],
    ["M9", 544.080, 181.000],
    ["M9", 554.880, 169.000],
    ["M9", 554.880, 175.000],
    ["M9", 554.880, 181.000],
    ["M9", 598.080, 169.000],
    ["M9", 598.080, 175.000],
    ["M9", 598.080, 181.000],
    ["M9", 47.280, 219.000],
    ["M9", 47.280, 225.000],
    ["M9", 47.280, 231.000],
    ["M9", 101.280, 219.000],
    ["M9", 101.280, 225.000],
    ["M9", 101.280, 231.000],
    ["M9", 144.480, 219.000],
    ["M9", 144.480, 225.000],
    ["M9", 144.480, 231.000],
    ["M9", 155.280, 219.000],
    ["M9", 155.280, 225.000],
    ["M9", 155.280, 231.000],
    ["M9", 198.480, 219.000],
    ["M9", 198.480, 225.000],
    ["M9", 198.480, 231.000],
    ["M9", 252.480, 219.000],
    ["M9", 252.480, 225.000],
    ["M9", 252.480, 231.000],
    ["M9", 295.680, 219.000],
    ["M9", 295.680, 225.000],
    ["M9", 295.680, 231.000],
    ["M9", 306.480, 219.000],
    ["M9", 306.480, 225.000],
    ["M9", 306.480, 231.000],
    ["M9", 349.680, 219.000],
    ["M9", 349.680, 225.000],
    ["M9", 349.680, 231.000],
    ["M9", 392.880, 219.000],
    ["M9", 392.880, 225.000],
    ["M9", 392.880, 231.000],
    ["M9", 403.680, 219.000],
    ["M9", 403.680, 225.000],
    ["M9", 403.680, 231.000],
    ["M9", 446.880, 219.000],
    ["M9", 446.880, 225.000],
    ["M9", 446.880, 231.000],
    ["M9", 457.680, 219.000],
    ["M9", 457.680, 225.000],
    ["M9", 457.680, 231.000],
    ["M9", 500.880, 219.000],
    ["M9", 500.880, 225.000],
    ["M9", 500.880, 231.000],
    ["M9", 544.080, 219.000],
    ["M9", 544.080, 225.000],
    ["M9", 544.080, 231.000],
    ["M9", 554.880, 219.000],
    ["M9", 554.880, 225.000],
    ["M9", 554.880, 231.000],
    ["M9", 598.080, 219.000],
    ["M9", 598.080, 225.000],
    ["M9", 598.080, 231.000],
]

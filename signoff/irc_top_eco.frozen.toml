# Written by flow/eco/frozen.py from the ECO's patch report; make eco-frozen
# copies it here, and the ECO's sign-off stops while the two differ.
[frozen]
start = "build/irc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 307 cells of the old fan-in cones of the changed registers, which
# the patch removes, the 2 new registers and the clock leaf
# buffer that drives them.
except = [
  "_3789_",
  "_3778_",
  "_2281_",
  "_2437_",
  "_2443_",
  "_2448_",
  "_2454_",
  "_2459_",
  "_2464_",
  "_2465_",
  "_2468_",
  "_2472_",
  "_2474_",
  "_2326_",
  "_2477_",
  "_2480_",
  "_2483_",
  "_2336_",
  "_2344_",
  "_2348_",
  "_2356_",
  "_2364_",
  "_2372_",
  "_2421_",
  "_2429_",
  "remap6463",
  "remap7813",
  "remap7815",
  "_2592_",
  "_2594_",
  "_2595_",
  "_2561_",
  "_2563_",
  "_3721_",
  "_2575_",
  "_2578_",
  "_2580_",
  "_2582_",
  "_2585_",
  "_2587_",
  "_2589_",
  "_2590_",
  "_3750_",
  "_2153_",
  "remap7794",
  "_3788_",
  "_2280_",
  "_2431_",
  "_2432_",
  "rebuffer7732",
  "_2436_",
  "rebuffer7735",
  "_2442_",
  "_2440_",
  "_2445_",
  "_2446_",
  "rebuffer7748",
  "_2447_",
  "_2450_",
  "_2451_",
  "rebuffer7975",
  "_2453_",
  "_2456_",
  "_2457_",
  "rebuffer7752",
  "_2458_",
  "_2461_",
  "_2462_",
  "rebuffer7756",
  "_2463_",
  "_2313_",
  "_2301_",
  "_2467_",
  "_2471_",
  "_2473_",
  "rebuffer7964",
  "_2325_",
  "_2295_",
  "_2291_",
  "_2476_",
  "_2479_",
  "_2482_",
  "_2329_",
  "_2330_",
  "rebuffer7711",
  "_2335_",
  "_2338_",
  "_2339_",
  "rebuffer5636",
  "_2343_",
  "_2346_",
  "_2347_",
  "rebuffer7740",
  "_2354_",
  "_2355_",
  "rebuffer7718",
  "_2358_",
  "_2359_",
  "rebuffer7719",
  "_2363_",
  "_2366_",
  "_2367_",
  "rebuffer7725",
  "_2371_",
  "_2420_",
  "_2381_",
  "rebuffer7744",
  "rebuffer5541",
  "_2428_",
  "_2427_",
  "remap6390",
  "remap6462",
  "remap7811",
  "rebuffer7890",
  "remap7812",
  "remap7805",
  "remap7814",
  "_2591_",
  "_2593_",
  "_2560_",
  "_2562_",
  "_2559_",
  "_2558_",
  "_2574_",
  "_2577_",
  "_2579_",
  "_2581_",
  "_2584_",
  "_2586_",
  "_2588_",
  "rebuffer3646",
  "_2151_",
  "remap7793",
  "_2551_",
  "_2277_",
  "rebuffer3468",
  "_2290_",
  "rebuffer7731",
  "_2435_",
  "rebuffer7736",
  "_2294_",
  "_2439_",
  "rebuffer7745",
  "rebuffer7974",
  "rebuffer7751",
  "rebuffer7755",
  "rebuffer7962",
  "rebuffer7708",
  "rebuffer7738",
  "_2324_",
  "rebuffer7713",
  "_2334_",
  "rebuffer3537",
  "rebuffer5649",
  "_2342_",
  "_2322_",
  "_2296_",
  "rebuffer7965",
  "_2353_",
  "rebuffer7715",
  "rebuffer7722",
  "_2362_",
  "rebuffer7726",
  "_2370_",
  "_2380_",
  "rebuffer7743",
  "rebuffer7728",
  "_2426_",
  "_3742_",
  "_2555_",
  "remap7810",
  "remap7809",
  "remap7808",
  "remap7804",
  "rebuffer7704",
  "_2573_",
  "_2572_",
  "remap6377",
  "_2276_",
  "_2270_",
  "_2328_",
  "_2289_",
  "rebuffer7730",
  "_2434_",
  "rebuffer7734",
  "_2438_",
  "rebuffer7747",
  "rebuffer7973",
  "rebuffer7750",
  "rebuffer7754",
  "rebuffer7961",
  "rebuffer7963",
  "_2318_",
  "rebuffer7712",
  "_2333_",
  "rebuffer3583",
  "_2341_",
  "_2320_",
  "_2321_",
  "rebuffer7966",
  "_2351_",
  "_2352_",
  "rebuffer7717",
  "rebuffer7720",
  "_2360_",
  "_2361_",
  "rebuffer7723",
  "_2369_",
  "_2377_",
  "_2379_",
  "_2378_",
  "rebuffer7742",
  "rebuffer7727",
  "_2425_",
  "_2424_",
  "_2545_",
  "_2546_",
  "remap6376",
  "rebuffer7828",
  "_2275_",
  "_2269_",
  "rebuffer7729",
  "rebuffer3690",
  "rebuffer7702",
  "rebuffer7733",
  "rebuffer7746",
  "rebuffer7972",
  "rebuffer7749",
  "rebuffer7753",
  "rebuffer7960",
  "rebuffer7737",
  "_2317_",
  "rebuffer7714",
  "load_slew6237",
  "rebuffer3688",
  "_2315_",
  "_2319_",
  "rebuffer7739",
  "_2350_",
  "rebuffer7716",
  "rebuffer7721",
  "rebuffer7724",
  "_2376_",
  "rebuffer7741",
  "_2422_",
  "_2423_",
  "_2544_",
  "remap6458",
  "_2274_",
  "_2272_",
  "_2268_",
  "_2265_",
  "_2430_",
  "_2303_",
  "_2441_",
  "_2444_",
  "_2449_",
  "_2455_",
  "_2460_",
  "_2293_",
  "_2327_",
  "_2337_",
  "_2340_",
  "_2264_",
  "_2345_",
  "_2349_",
  "_2357_",
  "_2365_",
  "_2373_",
  "rebuffer7587",
  "rebuffer3536",
  "_2543_",
  "rebuffer3467",
  "_2531_",
  "_2273_",
  "_2302_",
  "_2284_",
  "rebuffer7583",
  "_2297_",
  "rebuffer3670",
  "rebuffer7585",
  "remap7787",
  "_2541_",
  "_2314_",
  "remap6454",
  "rebuffer7703",
  "rebuffer7679",
  "rebuffer7580",
  "rebuffer7586",
  "remap7764",
  "rebuffer7681",
  "rebuffer7581",
  "rebuffer7584",
  "remap7763",
  "remap7762",
  "rebuffer7680",
  "rebuffer7582",
  "_2292_",
  "_2285_",
  "rebuffer5492",
  "_2283_",
  "_2288_",
  "_2282_",
  "_2286_",
  "_2287_",
  "_2271_",
  "remap7786",
  "u_ahb_regs.bist_start$_DFF_PP0_",
  "u_mbist.host_start_q$_DFF_PP0_",
]
reason = "ECO 1 (eco/change.rst) on the routed top of release 1.1: the changed registers' cones are replaced, the new scan flops join the clk tree on a leaf buffer of their own, and every other released cell stays where it was"

# The patch's synthesized logic is the 298 cells of the new cones. Added
# cells may be at most twice that: the cones with their repair buffers,
# diodes and the new registers' clock leaf.
[[goal]]
figure = "cells_added"
max = 596

# Every released cell is locked while the new ones are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 370 nets, and the patch, the repeaters on
# stretched nets and the repair add 485 cells, each driving a net. The
# detailed router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 1710

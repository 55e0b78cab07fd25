# Written by flow/eco/frozen.py from the ECO's patch report; make eco-frozen
# copies it here, and the ECO's sign-off stops while the two differ.
[frozen]
start = "build/irc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 223 cells of the old fan-in cones of the changed registers, which
# the patch removes, the 2 new registers and the clock leaf
# buffer that drives them.
except = [
  "_3791_",
  "_3781_",
  "_2349_",
  "_2461_",
  "_2467_",
  "_2472_",
  "_2477_",
  "_2482_",
  "_2487_",
  "_2496_",
  "_2498_",
  "_2500_",
  "_2502_",
  "_2385_",
  "_2504_",
  "_2506_",
  "_2393_",
  "_2401_",
  "_2417_",
  "_2422_",
  "_2431_",
  "_2440_",
  "_2449_",
  "_2453_",
  "remap7199",
  "_2546_",
  "_2549_",
  "_2584_",
  "_2586_",
  "_2587_",
  "_2553_",
  "_2555_",
  "_3721_",
  "_2569_",
  "_2571_",
  "_2573_",
  "_2575_",
  "_2577_",
  "_2579_",
  "_2581_",
  "_2582_",
  "_3754_",
  "_3789_",
  "_3790_",
  "_2348_",
  "_2458_",
  "_2459_",
  "_2454_",
  "_2460_",
  "_2465_",
  "_2466_",
  "_2464_",
  "_2469_",
  "_2470_",
  "_2468_",
  "_2471_",
  "_2474_",
  "_2475_",
  "_2473_",
  "_2476_",
  "_2479_",
  "_2480_",
  "_2478_",
  "_2481_",
  "_2484_",
  "_2485_",
  "_2483_",
  "_2486_",
  "_2495_",
  "_2377_",
  "_2497_",
  "_2499_",
  "_2501_",
  "_2372_",
  "_2375_",
  "_2370_",
  "_2384_",
  "_2503_",
  "_2505_",
  "_2387_",
  "_2388_",
  "_2386_",
  "_2392_",
  "_2395_",
  "_2397_",
  "_2394_",
  "_2400_",
  "_2402_",
  "_2416_",
  "_2410_",
  "_2420_",
  "_2421_",
  "_2418_",
  "_2424_",
  "_2425_",
  "_2423_",
  "_2430_",
  "_2434_",
  "_2435_",
  "_2433_",
  "_2439_",
  "_2447_",
  "_2448_",
  "_2441_",
  "_2451_",
  "_2452_",
  "_2450_",
  "remap7198",
  "remap5674",
  "remap7197",
  "remap5663",
  "remap7192",
  "_2548_",
  "_2547_",
  "_2583_",
  "_2585_",
  "_2552_",
  "_2554_",
  "_2551_",
  "_2550_",
  "_2568_",
  "_2570_",
  "_2572_",
  "_2574_",
  "_2576_",
  "_2578_",
  "_2580_",
  "rebuffer3349",
  "rebuffer3344",
  "_2099_",
  "_2343_",
  "rebuffer7168",
  "_2457_",
  "_2415_",
  "_2368_",
  "_2396_",
  "fanout5495",
  "fanout5516",
  "_2463_",
  "_2374_",
  "_2354_",
  "fanout7703",
  "rebuffer7147",
  "_2357_",
  "_2371_",
  "_2383_",
  "rebuffer7172",
  "fanout5517",
  "_2391_",
  "_2399_",
  "_2409_",
  "_2408_",
  "_2429_",
  "_2438_",
  "_2446_",
  "_2432_",
  "_2367_",
  "remap5671",
  "_3746_",
  "remap5662",
  "remap5660",
  "_2544_",
  "_2565_",
  "_2564_",
  "_2342_",
  "_2336_",
  "_2456_",
  "rebuffer5635",
  "_2373_",
  "_2462_",
  "_2353_",
  "rebuffer7146",
  "_2382_",
  "_2390_",
  "_2398_",
  "_2404_",
  "_2405_",
  "_2406_",
  "_2407_",
  "_2427_",
  "_2428_",
  "_2437_",
  "_2445_",
  "_2444_",
  "_2351_",
  "_2358_",
  "_2366_",
  "_2537_",
  "_2539_",
  "remap5659",
  "_2341_",
  "_2335_",
  "_2352_",
  "_2381_",
  "_2380_",
  "_2403_",
  "rebuffer3348",
  "_2443_",
  "_2363_",
  "rebuffer7169",
  "_2350_",
  "rebuffer3351",
  "rebuffer3340",
  "_2365_",
  "_2536_",
  "_2538_",
  "_2340_",
  "_2338_",
  "_2334_",
  "_2331_",
  "rebuffer3228",
  "_2329_",
  "_2419_",
  "rebuffer7173",
  "rebuffer3343",
  "remap7182",
  "_2339_",
  "_2356_",
  "rebuffer3342",
  "remap7181",
  "remap7180",
  "_2355_",
  "_2337_",
  "u_ahb_regs.bist_start$_DFF_PP0_",
  "u_mbist.host_start_q$_DFF_PP0_",
]
reason = "ECO 1 (eco/change.rst) on the routed top of release 1.1: the changed registers' cones are replaced, the new scan flops join the clk tree on a leaf buffer of their own, and every other released cell stays where it was"

# The patch's synthesized logic is the 295 cells of the new cones. Added
# cells may be at most twice that: the cones with their repair buffers,
# diodes and the new registers' clock leaf.
[[goal]]
figure = "cells_added"
max = 590

# Every released cell is locked while the new ones are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 370 nets, and the patch, the repeaters on
# stretched nets and the repair add 353 cells, each driving a net. The
# detailed router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 1446

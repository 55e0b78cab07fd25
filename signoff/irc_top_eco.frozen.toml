# Written by flow/eco/frozen.py from the ECO's patch report; make eco-frozen
# copies it here, and the ECO's sign-off stops while the two differ.
[frozen]
start = "build/irc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 321 cells of the old fan-in cones of the changed registers, which
# the patch removes, the 2 new registers and the clock leaf
# buffer that drives them.
except = [
  "_4170_",
  "_4160_",
  "_2558_",
  "_2674_",
  "_2681_",
  "_2686_",
  "_2691_",
  "_2696_",
  "_2701_",
  "_2719_",
  "_2722_",
  "_2724_",
  "_2726_",
  "_2581_",
  "_2728_",
  "_2730_",
  "_2732_",
  "_2592_",
  "_2608_",
  "_2622_",
  "_2630_",
  "_2638_",
  "_2646_",
  "_2657_",
  "_2666_",
  "_2793_",
  "_2809_",
  "_2810_",
  "_2795_",
  "_2797_",
  "_2799_",
  "_2800_",
  "_2801_",
  "_2802_",
  "_2804_",
  "_2806_",
  "_2808_",
  "_4108_",
  "remap6960",
  "_2777_",
  "_2859_",
  "_2861_",
  "_2862_",
  "_2781_",
  "_2783_",
  "_4112_",
  "_2842_",
  "_2844_",
  "_2848_",
  "_2850_",
  "_2852_",
  "_2854_",
  "_2856_",
  "_2857_",
  "_2786_",
  "_2789_",
  "_2790_",
  "_2791_",
  "_4131_",
  "_4132_",
  "rebuffer5321",
  "_3945_",
  "_2776_",
  "remap6957",
  "_2557_",
  "_2535_",
  "_2668_",
  "_2669_",
  "rebuffer6913",
  "_2673_",
  "_2680_",
  "_2678_",
  "rebuffer7302",
  "_2683_",
  "_2684_",
  "rebuffer3341",
  "_2685_",
  "_2688_",
  "_2689_",
  "rebuffer7170",
  "_2690_",
  "_2693_",
  "_2694_",
  "rebuffer7174",
  "_2695_",
  "_2698_",
  "_2699_",
  "rebuffer7176",
  "_2700_",
  "_2718_",
  "_2721_",
  "_2723_",
  "_2725_",
  "_2566_",
  "_2570_",
  "rebuffer6902",
  "_2580_",
  "_2727_",
  "_2729_",
  "_2731_",
  "_2585_",
  "_2586_",
  "rebuffer7160",
  "_2591_",
  "_2595_",
  "_2596_",
  "rebuffer6906",
  "_2607_",
  "_2621_",
  "_2619_",
  "rebuffer7300",
  "_2628_",
  "_2629_",
  "rebuffer7156",
  "_2632_",
  "_2633_",
  "rebuffer6911",
  "_2637_",
  "_2640_",
  "_2641_",
  "rebuffer6917",
  "_2645_",
  "_2655_",
  "_2656_",
  "rebuffer6919",
  "_2664_",
  "_2665_",
  "rebuffer6921",
  "_2792_",
  "_2551_",
  "_2794_",
  "_2796_",
  "_2798_",
  "_2803_",
  "_2805_",
  "_2807_",
  "_4107_",
  "_4106_",
  "remap6959",
  "remap6958",
  "_2748_",
  "_2858_",
  "_2860_",
  "_2780_",
  "_2782_",
  "_2779_",
  "_2778_",
  "_2841_",
  "_2843_",
  "_2847_",
  "_2849_",
  "_2851_",
  "_2853_",
  "_2855_",
  "rebuffer3404",
  "rebuffer3412",
  "_3944_",
  "rebuffer5320",
  "_3003_",
  "_2775_",
  "remap6956",
  "_2556_",
  "_2534_",
  "rebuffer3264",
  "rebuffer5335",
  "rebuffer7168",
  "_2672_",
  "rebuffer3269",
  "_2677_",
  "_2569_",
  "rebuffer7301",
  "_2568_",
  "load_slew6138",
  "rebuffer6923",
  "rebuffer7173",
  "rebuffer6925",
  "rebuffer6888",
  "rebuffer6901",
  "_2579_",
  "_2577_",
  "rebuffer7159",
  "_2590_",
  "_2594_",
  "rebuffer7154",
  "_2606_",
  "_2618_",
  "rebuffer3299",
  "_2627_",
  "rebuffer7155",
  "rebuffer6910",
  "_2636_",
  "rebuffer7162",
  "_2644_",
  "_2654_",
  "rebuffer7164",
  "_2663_",
  "rebuffer7166",
  "rebuffer3413",
  "rebuffer3405",
  "_2550_",
  "_2772_",
  "rebuffer3417",
  "rebuffer6914",
  "_2840_",
  "_2839_",
  "_2549_",
  "rebuffer3245",
  "_2341_",
  "_2339_",
  "remap6955",
  "_2541_",
  "_2533_",
  "_2529_",
  "rebuffer7167",
  "_2671_",
  "_2676_",
  "_2567_",
  "rebuffer3335",
  "rebuffer3343",
  "rebuffer7169",
  "rebuffer7172",
  "rebuffer7175",
  "rebuffer7146",
  "rebuffer7298",
  "rebuffer7158",
  "_2589_",
  "_2564_",
  "rebuffer6905",
  "_2605_",
  "_2615_",
  "_2614_",
  "rebuffer7299",
  "_2624_",
  "_2626_",
  "_2625_",
  "load_slew6113",
  "rebuffer5349",
  "_2634_",
  "_2635_",
  "rebuffer7161",
  "_2643_",
  "_2651_",
  "_2652_",
  "_2650_",
  "_2653_",
  "rebuffer7163",
  "_2660_",
  "_2661_",
  "_2659_",
  "_2662_",
  "rebuffer7165",
  "_2548_",
  "_3943_",
  "_2340_",
  "rebuffer6407",
  "_2767_",
  "_2769_",
  "remap6954",
  "_2540_",
  "_2538_",
  "rebuffer6912",
  "rebuffer3415",
  "rebuffer5439",
  "_2679_",
  "rebuffer3338",
  "rebuffer6922",
  "rebuffer7171",
  "rebuffer6924",
  "rebuffer6889",
  "_2563_",
  "rebuffer7157",
  "_2576_",
  "_2593_",
  "_2604_",
  "rebuffer3408",
  "_2574_",
  "_2613_",
  "_2620_",
  "_2623_",
  "_2631_",
  "rebuffer3414",
  "rebuffer6916",
  "fanout6097",
  "_2572_",
  "rebuffer6918",
  "_2602_",
  "rebuffer6920",
  "_2766_",
  "rebuffer6415",
  "_2768_",
  "_2539_",
  "_2667_",
  "_2682_",
  "_2687_",
  "_2692_",
  "_2697_",
  "rebuffer7296",
  "_2584_",
  "_2575_",
  "rebuffer3244",
  "_2528_",
  "_2639_",
  "_2571_",
  "_2647_",
  "_2658_",
  "rebuffer6886",
  "rebuffer7295",
  "_2561_",
  "_2573_",
  "_2562_",
  "_2582_",
  "rebuffer6885",
  "rebuffer3236",
  "rebuffer6884",
  "_2559_",
  "rebuffer7141",
  "_2583_",
  "rebuffer7140",
  "_2560_",
  "_2536_",
  "_3942_",
  "u_ahb_regs.bist_start$_DFF_PP0_",
  "u_mbist.host_start_q$_DFF_PP0_",
  "eco_clock_0",
]
reason = "ECO 1 (eco/change.rst) on the routed top of release 1.1: the changed registers' cones are replaced, the new scan flops join the clk tree on a leaf buffer of their own, and every other released cell stays where it was"

# The patch's synthesized logic is the 321 cells of the new cones. Added
# cells may be at most twice that: the cones with their repair buffers,
# diodes and the new registers' clock leaf.
[[goal]]
figure = "cells_added"
max = 642

# Every released cell is locked while the new ones are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 418 nets and adds 345 cells, each
# driving a net. The detailed router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 1526

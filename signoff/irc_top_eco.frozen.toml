# Written by flow/eco/frozen.py from the ECO's patch report; make eco-frozen
# copies it here, and the ECO's sign-off stops while the two differ.
[frozen]
start = "build/irc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 280 cells of the old fan-in cones of the changed registers, which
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
  "_2774_",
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
  "rebuffer7288",
  "_3945_",
  "_2776_",
  "remap7349",
  "_2557_",
  "_2535_",
  "_2668_",
  "_2669_",
  "rebuffer7305",
  "_2673_",
  "_2680_",
  "_2678_",
  "_2679_",
  "_2683_",
  "_2684_",
  "_2682_",
  "_2685_",
  "_2688_",
  "_2689_",
  "rebuffer7292",
  "_2690_",
  "_2693_",
  "_2694_",
  "rebuffer7307",
  "_2695_",
  "_2698_",
  "_2699_",
  "rebuffer7309",
  "_2700_",
  "_2718_",
  "_2721_",
  "_2723_",
  "_2725_",
  "_2566_",
  "_2570_",
  "rebuffer3274",
  "_2580_",
  "_2727_",
  "_2729_",
  "_2731_",
  "_2585_",
  "_2586_",
  "rebuffer3276",
  "_2591_",
  "_2595_",
  "_2596_",
  "rebuffer3278",
  "_2607_",
  "_2621_",
  "_2619_",
  "_2620_",
  "_2628_",
  "_2629_",
  "_2623_",
  "_2632_",
  "_2633_",
  "_2631_",
  "_2637_",
  "_2640_",
  "_2641_",
  "rebuffer7302",
  "rebuffer7318",
  "_2655_",
  "_2656_",
  "rebuffer3301",
  "_2664_",
  "_2665_",
  "rebuffer3307",
  "_2792_",
  "_2551_",
  "_2794_",
  "_2796_",
  "_2798_",
  "rebuffer7300",
  "_2803_",
  "_2805_",
  "_2807_",
  "_4107_",
  "_4106_",
  "remap7347",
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
  "rebuffer3387",
  "_3944_",
  "rebuffer7287",
  "_3003_",
  "remap7343",
  "remap7348",
  "_2556_",
  "_2534_",
  "rebuffer3257",
  "_2569_",
  "rebuffer7304",
  "_2672_",
  "_2677_",
  "rebuffer5163",
  "rebuffer3252",
  "rebuffer7291",
  "rebuffer7306",
  "rebuffer7308",
  "rebuffer7285",
  "_2563_",
  "_2579_",
  "_2577_",
  "_2568_",
  "rebuffer3275",
  "_2590_",
  "_2593_",
  "_2606_",
  "_2565_",
  "_2618_",
  "_2627_",
  "_2636_",
  "rebuffer7303",
  "_2645_",
  "_2654_",
  "rebuffer3300",
  "_2663_",
  "rebuffer3306",
  "rebuffer7299",
  "_2550_",
  "rebuffer7298",
  "rebuffer7297",
  "_2772_",
  "remap7346",
  "rebuffer7311",
  "_2840_",
  "rebuffer7384",
  "rebuffer7310",
  "_2839_",
  "remap7356",
  "remap7338",
  "remap7342",
  "remap7345",
  "_2541_",
  "_2533_",
  "_2529_",
  "_2567_",
  "_2667_",
  "_2671_",
  "_2676_",
  "_2687_",
  "_2692_",
  "_2697_",
  "_2584_",
  "_2589_",
  "_2605_",
  "_2564_",
  "_2615_",
  "_2614_",
  "_2624_",
  "_2626_",
  "_2625_",
  "_2634_",
  "_2635_",
  "_2639_",
  "_2644_",
  "rebuffer3397",
  "_2651_",
  "_2652_",
  "_2650_",
  "_2653_",
  "_2647_",
  "_2660_",
  "_2661_",
  "_2659_",
  "_2662_",
  "_2658_",
  "_2549_",
  "_2748_",
  "_2548_",
  "remap7337",
  "_2340_",
  "_2767_",
  "_2769_",
  "remap7344",
  "_2540_",
  "_2538_",
  "rebuffer5170",
  "rebuffer5319",
  "rebuffer3398",
  "rebuffer5174",
  "rebuffer3228",
  "rebuffer3226",
  "_2576_",
  "_2574_",
  "_2613_",
  "_2572_",
  "_2643_",
  "fanout5737",
  "_2602_",
  "_2766_",
  "_2768_",
  "_2539_",
  "rebuffer3251",
  "rebuffer3224",
  "_2555_",
  "rebuffer3232",
  "_2528_",
  "_2571_",
  "_2604_",
  "fanout5750",
  "_2562_",
  "_2561_",
  "_2573_",
  "_2575_",
  "_2560_",
  "_2559_",
  "rebuffer6925",
  "u_ahb_regs.bist_start$_DFF_PP0_",
  "u_mbist.host_start_q$_DFF_PP0_",
]
reason = "ECO 1 (eco/change.rst) on the routed top of release 1.1: the changed registers' cones are replaced, the new scan flops join the clk tree on a leaf buffer of their own, and every other released cell stays where it was"

# The patch's synthesized logic is the 319 cells of the new cones. Added
# cells may be at most twice that: the cones with their repair buffers,
# diodes and the new registers' clock leaf.
[[goal]]
figure = "cells_added"
max = 638

# Every released cell is locked while the new ones are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 420 nets, and the patch, the repeaters on
# stretched nets and the repair add 415 cells, each driving a net. The
# detailed router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 1670

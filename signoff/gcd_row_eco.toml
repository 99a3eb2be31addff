# Row partition after the late ECO of its list selector, with the row's
# locked limits. Its RTL is the patched copy (make eco-rtl), its synthesis
# the patched RTL's, and its layout the ECO's on the frozen routed database.
include = "signoff/gcd_row.limits.toml"
design = "designs/gcd_row_eco.json"

[files]
synth = "build/flow/results/asap7/gcd_row/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/gcd_row/eco/6_final.odb"
gds = "build/flow/results/asap7/gcd_row/eco/6_final.gds"

# The frozen routed database is the start. Outline, pins and their order,
# and every start cell's place (the SRAMs among them) stay as they were,
# except for the dead gates that the edit step removed.
[frozen]
start = "build/flow/results/asap7/gcd_row/eco/frozen.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "The patched netlist no longer has these list selector gates. The edit step (flow/eco/row_eco.tcl) removes each gate once no cell reads its output, and lists them in the variant's 5_4_eco_removed.txt report."
except = [
  "u_list_sel/_2526_", "u_list_sel/_2527_", "u_list_sel/_2528_", "u_list_sel/_2533_",
  "u_list_sel/_2534_", "u_list_sel/_2535_", "u_list_sel/_2536_", "u_list_sel/_2542_",
  "u_list_sel/_2547_", "u_list_sel/_2548_", "u_list_sel/_2549_", "u_list_sel/_2550_",
  "u_list_sel/_2551_", "u_list_sel/_2552_", "u_list_sel/_2554_", "u_list_sel/_2558_",
  "u_list_sel/_2559_", "u_list_sel/_2562_", "u_list_sel/_2563_", "u_list_sel/_2564_",
  "u_list_sel/_2565_", "u_list_sel/_2566_", "u_list_sel/_2567_", "u_list_sel/_2568_",
  "u_list_sel/_2574_", "u_list_sel/_2577_", "u_list_sel/_2578_", "u_list_sel/_2580_",
  "u_list_sel/_2581_", "u_list_sel/_2582_", "u_list_sel/_2583_", "u_list_sel/_2584_",
  "u_list_sel/_2585_", "u_list_sel/_2586_", "u_list_sel/_2587_", "u_list_sel/_2589_",
  "u_list_sel/_2590_", "u_list_sel/_2591_", "u_list_sel/_2595_", "u_list_sel/_2598_",
  "u_list_sel/_2599_", "u_list_sel/_2600_", "u_list_sel/_2602_", "u_list_sel/_2605_",
  "u_list_sel/_2606_", "u_list_sel/_2607_", "u_list_sel/_2608_", "u_list_sel/_2609_",
  "u_list_sel/_2610_", "u_list_sel/_2612_", "u_list_sel/_2613_", "u_list_sel/_2614_",
  "u_list_sel/_2615_", "u_list_sel/_2616_", "u_list_sel/_2617_", "u_list_sel/_2618_",
  "u_list_sel/_2619_", "u_list_sel/_2620_", "u_list_sel/_2621_", "u_list_sel/_2622_",
  "u_list_sel/_2623_", "u_list_sel/_2624_", "u_list_sel/_2625_", "u_list_sel/_2626_",
  "u_list_sel/_2627_", "u_list_sel/_2628_", "u_list_sel/_2629_", "u_list_sel/_2630_",
  "u_list_sel/_2631_", "u_list_sel/_2632_", "u_list_sel/_2633_", "u_list_sel/_2634_",
  "u_list_sel/_2635_", "u_list_sel/_2638_", "u_list_sel/_2639_", "u_list_sel/_2641_",
  "u_list_sel/_2644_", "u_list_sel/_2645_", "u_list_sel/_2646_", "u_list_sel/_2647_",
  "u_list_sel/_2648_", "u_list_sel/_2649_", "u_list_sel/_2650_", "u_list_sel/_2651_",
  "u_list_sel/_2652_", "u_list_sel/_2657_", "u_list_sel/_2658_", "u_list_sel/_2659_",
  "u_list_sel/_2660_", "u_list_sel/_2661_", "u_list_sel/_2665_", "u_list_sel/_2666_",
  "u_list_sel/_2667_", "u_list_sel/_2670_", "u_list_sel/_2671_", "u_list_sel/_2672_",
  "u_list_sel/_2674_", "u_list_sel/_2675_", "u_list_sel/_2676_", "u_list_sel/_2677_",
  "u_list_sel/_2678_", "u_list_sel/_2679_", "u_list_sel/_2680_", "u_list_sel/_2681_",
  "u_list_sel/_2682_", "u_list_sel/_2683_", "u_list_sel/_2684_", "u_list_sel/_2685_",
  "u_list_sel/_2686_", "u_list_sel/_2687_", "u_list_sel/_2688_", "u_list_sel/_2690_",
  "u_list_sel/_2691_", "u_list_sel/_2692_", "u_list_sel/_2693_", "u_list_sel/_2697_",
  "u_list_sel/_2698_", "u_list_sel/_2699_", "u_list_sel/_2700_", "u_list_sel/_2701_",
  "u_list_sel/_2702_", "u_list_sel/_2703_", "u_list_sel/_2704_", "u_list_sel/_2705_",
  "u_list_sel/_2706_", "u_list_sel/_2707_", "u_list_sel/_2708_", "u_list_sel/_2709_",
  "u_list_sel/_2710_", "u_list_sel/_2711_", "u_list_sel/_2712_", "u_list_sel/_2713_",
  "u_list_sel/_2714_", "u_list_sel/_2715_", "u_list_sel/_2716_", "u_list_sel/_2717_",
  "u_list_sel/_2718_", "u_list_sel/_2719_", "u_list_sel/_2720_", "u_list_sel/_2721_",
  "u_list_sel/_2722_", "u_list_sel/_2723_", "u_list_sel/_2725_", "u_list_sel/_2726_",
  "u_list_sel/_2727_", "u_list_sel/_2728_", "u_list_sel/_2729_", "u_list_sel/_2730_",
  "u_list_sel/_2731_", "u_list_sel/_2732_", "u_list_sel/_2733_", "u_list_sel/_2734_",
  "u_list_sel/_2735_", "u_list_sel/_2736_", "u_list_sel/_2737_", "u_list_sel/_2738_",
  "u_list_sel/_2740_", "u_list_sel/_2741_", "u_list_sel/_2742_", "u_list_sel/_2743_",
  "u_list_sel/_2744_", "u_list_sel/_2745_", "u_list_sel/_2746_", "u_list_sel/_2747_",
  "u_list_sel/_2748_", "u_list_sel/_2749_", "u_list_sel/_2750_", "u_list_sel/_2751_",
  "u_list_sel/_2752_", "u_list_sel/_2753_", "u_list_sel/_2754_", "u_list_sel/_2755_",
  "u_list_sel/_2756_", "u_list_sel/_2757_", "u_list_sel/_2758_", "u_list_sel/_2759_",
  "u_list_sel/_2760_", "u_list_sel/_2761_", "u_list_sel/_2762_", "u_list_sel/_2763_",
  "u_list_sel/_2764_", "u_list_sel/_2765_", "u_list_sel/_2766_", "u_list_sel/_2767_",
  "u_list_sel/_2768_", "u_list_sel/_2769_", "u_list_sel/_2770_", "u_list_sel/_2771_",
  "u_list_sel/_2772_", "u_list_sel/_2773_", "u_list_sel/_2774_", "u_list_sel/_2777_",
  "u_list_sel/_2778_", "u_list_sel/_2779_", "u_list_sel/_2780_", "u_list_sel/_2781_",
  "u_list_sel/_2782_", "u_list_sel/_2783_", "u_list_sel/_2784_", "u_list_sel/_2785_",
  "u_list_sel/_2786_", "u_list_sel/_2787_", "u_list_sel/_2788_", "u_list_sel/_2789_",
  "u_list_sel/_2790_", "u_list_sel/_2791_", "u_list_sel/_2792_", "u_list_sel/_2793_",
  "u_list_sel/_2794_", "u_list_sel/_2795_", "u_list_sel/_2796_", "u_list_sel/_2797_",
  "u_list_sel/_2798_", "u_list_sel/_2799_", "u_list_sel/_2800_", "u_list_sel/_2804_",
  "u_list_sel/_2805_", "u_list_sel/_2806_", "u_list_sel/_2807_", "u_list_sel/_2808_",
  "u_list_sel/_2809_", "u_list_sel/_2810_", "u_list_sel/_2811_", "u_list_sel/_2812_",
  "u_list_sel/_2813_", "u_list_sel/_2814_", "u_list_sel/_2815_", "u_list_sel/_2816_",
  "u_list_sel/_2817_", "u_list_sel/_2818_", "u_list_sel/_2819_", "u_list_sel/_2820_",
  "u_list_sel/_2821_", "u_list_sel/_2824_", "u_list_sel/_2825_", "u_list_sel/_2826_",
  "u_list_sel/_2827_", "u_list_sel/_2828_", "u_list_sel/_2830_", "u_list_sel/_2831_",
  "u_list_sel/_2832_", "u_list_sel/_2833_", "u_list_sel/_2834_", "u_list_sel/_2836_",
  "u_list_sel/_2837_", "u_list_sel/_2838_", "u_list_sel/_2839_", "u_list_sel/_2840_",
  "u_list_sel/_2841_", "u_list_sel/_2842_", "u_list_sel/_2843_", "u_list_sel/_2844_",
  "u_list_sel/_2845_", "u_list_sel/_2846_", "u_list_sel/_2847_", "u_list_sel/_2848_",
  "u_list_sel/_2849_", "u_list_sel/_2850_", "u_list_sel/_2851_", "u_list_sel/_2852_",
  "u_list_sel/_2853_", "u_list_sel/_2854_", "u_list_sel/_2855_", "u_list_sel/_2856_",
  "u_list_sel/_2857_", "u_list_sel/_2858_", "u_list_sel/_2859_", "u_list_sel/_2860_",
  "u_list_sel/_2861_", "u_list_sel/_2862_", "u_list_sel/_2863_", "u_list_sel/_2864_",
  "u_list_sel/_2865_", "u_list_sel/_2866_", "u_list_sel/_2867_", "u_list_sel/_2868_",
  "u_list_sel/_2869_", "u_list_sel/_2870_", "u_list_sel/_2871_", "u_list_sel/_2872_",
  "u_list_sel/_2873_", "u_list_sel/_2874_", "u_list_sel/_2875_", "u_list_sel/_2876_",
  "u_list_sel/_2877_", "u_list_sel/_2878_", "u_list_sel/_2879_", "u_list_sel/_2880_",
  "u_list_sel/_2881_", "u_list_sel/_2882_", "u_list_sel/_2883_", "u_list_sel/_2884_",
  "u_list_sel/_2885_", "u_list_sel/_2886_", "u_list_sel/_2887_", "u_list_sel/_2888_",
  "u_list_sel/_2889_", "u_list_sel/_2890_", "u_list_sel/_2891_", "u_list_sel/_2892_",
  "u_list_sel/_2893_", "u_list_sel/_2894_", "u_list_sel/_2895_", "u_list_sel/_2896_",
  "u_list_sel/_2897_", "u_list_sel/_2898_", "u_list_sel/_2899_", "u_list_sel/_2900_",
  "u_list_sel/_2901_", "u_list_sel/_2902_", "u_list_sel/_2903_", "u_list_sel/_2907_",
  "u_list_sel/_2908_", "u_list_sel/_2909_", "u_list_sel/_2924_", "u_list_sel/_2925_",
  "u_list_sel/_2926_", "u_list_sel/_2930_", "u_list_sel/_2935_", "u_list_sel/_2936_",
  "u_list_sel/_2937_", "u_list_sel/_2938_", "u_list_sel/_2939_", "u_list_sel/_2940_",
  "u_list_sel/_2941_", "u_list_sel/_2942_", "u_list_sel/_2943_", "u_list_sel/_2944_",
  "u_list_sel/_2945_", "u_list_sel/_2946_", "u_list_sel/_2947_", "u_list_sel/_2948_",
  "u_list_sel/_2949_", "u_list_sel/_2950_", "u_list_sel/_2954_", "u_list_sel/_2955_",
  "u_list_sel/_2956_", "u_list_sel/_2957_", "u_list_sel/_2958_", "u_list_sel/_2960_",
  "u_list_sel/_2961_", "u_list_sel/_2962_", "u_list_sel/_2970_", "u_list_sel/_2971_",
  "u_list_sel/_2972_", "u_list_sel/_2973_", "u_list_sel/_2974_", "u_list_sel/_2975_",
  "u_list_sel/_2976_", "u_list_sel/_2977_", "u_list_sel/_2979_", "u_list_sel/_2980_",
  "u_list_sel/_2981_", "u_list_sel/_2982_", "u_list_sel/_2983_", "u_list_sel/_2984_",
  "u_list_sel/_2985_", "u_list_sel/_2986_", "u_list_sel/_2987_", "u_list_sel/_2988_",
  "u_list_sel/_2989_", "u_list_sel/_2990_", "u_list_sel/_2991_", "u_list_sel/_2992_",
  "u_list_sel/_2993_", "u_list_sel/_2994_", "u_list_sel/_2995_", "u_list_sel/_2996_",
  "u_list_sel/_2997_", "u_list_sel/_2998_", "u_list_sel/_2999_", "u_list_sel/_3000_",
  "u_list_sel/_3001_", "u_list_sel/_3002_", "u_list_sel/_3003_", "u_list_sel/_3004_",
  "u_list_sel/_3005_", "u_list_sel/_3006_", "u_list_sel/_3007_", "u_list_sel/_3008_",
  "u_list_sel/_3009_", "u_list_sel/_3010_", "u_list_sel/_3011_", "u_list_sel/_3013_",
  "u_list_sel/_3021_", "u_list_sel/_3022_", "u_list_sel/_3023_", "u_list_sel/_3024_",
  "u_list_sel/_3026_", "u_list_sel/_3027_", "u_list_sel/_3033_", "u_list_sel/_3034_",
  "u_list_sel/_3037_", "u_list_sel/_3038_", "u_list_sel/_3039_", "u_list_sel/_3040_",
  "u_list_sel/_3041_", "u_list_sel/_3042_", "u_list_sel/_3043_", "u_list_sel/_3044_",
  "u_list_sel/_3045_", "u_list_sel/_3047_", "u_list_sel/_3048_", "u_list_sel/_3049_",
  "u_list_sel/_3050_", "u_list_sel/_3051_", "u_list_sel/_3052_", "u_list_sel/_3053_",
  "u_list_sel/_3054_", "u_list_sel/_3055_", "u_list_sel/_3056_", "u_list_sel/_3057_",
  "u_list_sel/_3058_", "u_list_sel/_3059_", "u_list_sel/_3060_", "u_list_sel/_3061_",
  "u_list_sel/_3062_", "u_list_sel/_3063_", "u_list_sel/_3064_", "u_list_sel/_3065_",
  "u_list_sel/_3066_", "u_list_sel/_3067_", "u_list_sel/_3068_", "u_list_sel/_3069_",
  "u_list_sel/_3070_", "u_list_sel/_3071_", "u_list_sel/_3072_", "u_list_sel/_3073_",
  "u_list_sel/_3074_", "u_list_sel/_3075_", "u_list_sel/_3076_", "u_list_sel/_3077_",
  "u_list_sel/_3078_", "u_list_sel/_3081_", "u_list_sel/_3082_", "u_list_sel/_3083_",
  "u_list_sel/_3084_", "u_list_sel/_3085_", "u_list_sel/_3086_", "u_list_sel/_3087_",
  "u_list_sel/_3088_", "u_list_sel/_3089_", "u_list_sel/_3090_", "u_list_sel/_3091_",
  "u_list_sel/_3092_", "u_list_sel/_3093_", "u_list_sel/_3094_", "u_list_sel/_3095_",
  "u_list_sel/_3096_", "u_list_sel/_3097_", "u_list_sel/_3098_", "u_list_sel/_3099_",
  "u_list_sel/_3100_", "u_list_sel/_3101_", "u_list_sel/_3102_", "u_list_sel/_3103_",
  "u_list_sel/_3104_", "u_list_sel/_3105_", "u_list_sel/_3106_", "u_list_sel/_3107_",
  "u_list_sel/_3108_", "u_list_sel/_3109_", "u_list_sel/_3110_", "u_list_sel/_3111_",
  "u_list_sel/_3112_", "u_list_sel/_3113_", "u_list_sel/_3114_", "u_list_sel/_3115_",
  "u_list_sel/_3116_", "u_list_sel/_3117_", "u_list_sel/_3121_", "u_list_sel/_3122_",
  "u_list_sel/_3123_", "u_list_sel/_3124_", "u_list_sel/_3125_", "u_list_sel/_3126_",
  "u_list_sel/_3127_", "u_list_sel/_3128_", "u_list_sel/_3130_", "u_list_sel/_3131_",
  "u_list_sel/_3132_", "u_list_sel/_3134_", "u_list_sel/_3135_", "u_list_sel/_3138_",
  "u_list_sel/_3139_", "u_list_sel/_3140_", "u_list_sel/_3141_", "u_list_sel/_3144_",
  "u_list_sel/_3145_", "u_list_sel/_3146_", "u_list_sel/_3147_", "u_list_sel/_3148_",
  "u_list_sel/_3149_", "u_list_sel/_3150_", "u_list_sel/_3151_", "u_list_sel/_3152_",
  "u_list_sel/_3153_", "u_list_sel/_3154_", "u_list_sel/_3155_", "u_list_sel/_3156_",
  "u_list_sel/_3158_", "u_list_sel/_3159_", "u_list_sel/_3160_", "u_list_sel/_3161_",
  "u_list_sel/_3162_", "u_list_sel/_3163_", "u_list_sel/_3164_", "u_list_sel/_3165_",
  "u_list_sel/_3167_", "u_list_sel/_3168_", "u_list_sel/_3169_", "u_list_sel/_3172_",
  "u_list_sel/_3173_", "u_list_sel/_3174_", "u_list_sel/_3175_", "u_list_sel/_3176_",
  "u_list_sel/_3177_", "u_list_sel/_3179_", "u_list_sel/_3180_", "u_list_sel/_3181_",
  "u_list_sel/_3182_", "u_list_sel/_3183_", "u_list_sel/_3186_", "u_list_sel/_3187_",
  "u_list_sel/_3188_", "u_list_sel/_3193_", "u_list_sel/_3194_", "u_list_sel/_3196_",
  "u_list_sel/_3197_", "u_list_sel/_3198_", "u_list_sel/_3199_", "u_list_sel/_3200_",
  "u_list_sel/_3201_", "u_list_sel/_3202_", "u_list_sel/_3203_", "u_list_sel/_3204_",
  "u_list_sel/_3206_", "u_list_sel/_3207_", "u_list_sel/_3208_", "u_list_sel/_3209_",
  "u_list_sel/_3210_", "u_list_sel/_3211_", "u_list_sel/_3212_", "u_list_sel/_3213_",
  "u_list_sel/_3214_", "u_list_sel/_3215_", "u_list_sel/_3216_", "u_list_sel/_3217_",
  "u_list_sel/_3218_", "u_list_sel/_3219_", "u_list_sel/_3220_", "u_list_sel/_3221_",
  "u_list_sel/_3222_", "u_list_sel/_3223_", "u_list_sel/_3225_", "u_list_sel/_3226_",
  "u_list_sel/_3227_", "u_list_sel/_3228_", "u_list_sel/_3229_", "u_list_sel/_3230_",
  "u_list_sel/_3231_", "u_list_sel/_3232_", "u_list_sel/_3233_", "u_list_sel/_3234_",
  "u_list_sel/_3235_", "u_list_sel/_3236_", "u_list_sel/_3237_", "u_list_sel/_3238_",
  "u_list_sel/_3239_", "u_list_sel/_3240_", "u_list_sel/_3241_", "u_list_sel/_3242_",
  "u_list_sel/_3243_", "u_list_sel/_3244_", "u_list_sel/_3245_", "u_list_sel/_3246_",
  "u_list_sel/_3247_", "u_list_sel/_3248_", "u_list_sel/_3249_", "u_list_sel/_3250_",
  "u_list_sel/_3251_", "u_list_sel/_3252_", "u_list_sel/_3253_", "u_list_sel/_3254_",
  "u_list_sel/_3255_", "u_list_sel/_3256_", "u_list_sel/_3257_", "u_list_sel/_3258_",
  "u_list_sel/_3259_", "u_list_sel/_3260_", "u_list_sel/_3261_", "u_list_sel/_3263_",
  "u_list_sel/_3264_", "u_list_sel/_3265_", "u_list_sel/_3266_", "u_list_sel/_3267_",
  "u_list_sel/_3268_", "u_list_sel/_3269_", "u_list_sel/_3270_", "u_list_sel/_3271_",
  "u_list_sel/_3272_", "u_list_sel/_3273_", "u_list_sel/_3274_", "u_list_sel/_3275_",
  "u_list_sel/_3276_", "u_list_sel/_3277_", "u_list_sel/_3278_", "u_list_sel/_3279_",
  "u_list_sel/_3280_", "u_list_sel/_3281_", "u_list_sel/_3282_", "u_list_sel/_3283_",
  "u_list_sel/_3284_", "u_list_sel/_3285_", "u_list_sel/_3286_", "u_list_sel/_3287_",
  "u_list_sel/_3288_", "u_list_sel/_3289_", "u_list_sel/_3290_", "u_list_sel/_3291_",
  "u_list_sel/_3292_", "u_list_sel/_3293_", "u_list_sel/_3294_", "u_list_sel/_3295_",
  "u_list_sel/_3296_", "u_list_sel/_3297_", "u_list_sel/_3298_", "u_list_sel/_3299_",
  "u_list_sel/_3300_", "u_list_sel/_3301_", "u_list_sel/_3302_", "u_list_sel/_3303_",
  "u_list_sel/_3304_", "u_list_sel/_3305_", "u_list_sel/_3307_", "u_list_sel/_3308_",
  "u_list_sel/_3309_", "u_list_sel/_3310_", "u_list_sel/_3311_", "u_list_sel/_3312_",
  "u_list_sel/_3313_", "u_list_sel/_3314_", "u_list_sel/_3315_", "u_list_sel/_3316_",
  "u_list_sel/_3317_", "u_list_sel/_3318_", "u_list_sel/_3319_", "u_list_sel/_3320_",
  "u_list_sel/_3321_", "u_list_sel/_3322_", "u_list_sel/_3323_", "u_list_sel/_3324_",
  "u_list_sel/_3325_", "u_list_sel/_3326_", "u_list_sel/_3327_", "u_list_sel/_3328_",
  "u_list_sel/_3329_", "u_list_sel/_3330_", "u_list_sel/_3331_", "u_list_sel/_3332_",
  "u_list_sel/_3333_", "u_list_sel/_3334_", "u_list_sel/_3335_", "u_list_sel/_3336_",
  "u_list_sel/_3337_", "u_list_sel/_3338_", "u_list_sel/_3339_", "u_list_sel/_3340_",
  "u_list_sel/_3341_", "u_list_sel/_3342_", "u_list_sel/_3343_", "u_list_sel/_3344_",
  "u_list_sel/_3345_", "u_list_sel/_3346_", "u_list_sel/_3347_", "u_list_sel/_3348_",
  "u_list_sel/_3349_", "u_list_sel/_3350_", "u_list_sel/_3351_", "u_list_sel/_3352_",
  "u_list_sel/_3353_", "u_list_sel/_3354_", "u_list_sel/_3355_", "u_list_sel/_3356_",
  "u_list_sel/_3357_", "u_list_sel/_3358_", "u_list_sel/_3359_", "u_list_sel/_3360_",
  "u_list_sel/_3361_", "u_list_sel/_3362_", "u_list_sel/_3363_", "u_list_sel/_3364_",
  "u_list_sel/_3365_", "u_list_sel/_3366_", "u_list_sel/_3367_", "u_list_sel/_3368_",
  "u_list_sel/_3369_", "u_list_sel/_3370_", "u_list_sel/_3371_", "u_list_sel/_3372_",
  "u_list_sel/_3373_", "u_list_sel/_3374_", "u_list_sel/_3375_", "u_list_sel/_3376_",
  "u_list_sel/_3377_", "u_list_sel/_3378_", "u_list_sel/_3379_", "u_list_sel/_3380_",
  "u_list_sel/_3381_", "u_list_sel/_3382_", "u_list_sel/_3383_", "u_list_sel/_3384_",
  "u_list_sel/_3386_", "u_list_sel/_3387_", "u_list_sel/_3388_", "u_list_sel/_3389_",
  "u_list_sel/_3390_", "u_list_sel/_3391_", "u_list_sel/_3392_", "u_list_sel/_3393_",
  "u_list_sel/_3394_", "u_list_sel/_3395_", "u_list_sel/_3396_", "u_list_sel/_3397_",
  "u_list_sel/_3398_", "u_list_sel/_3399_", "u_list_sel/_3400_", "u_list_sel/_3401_",
  "u_list_sel/_3402_", "u_list_sel/_3403_", "u_list_sel/_3404_", "u_list_sel/_3405_",
  "u_list_sel/_3406_", "u_list_sel/_3407_", "u_list_sel/_3408_", "u_list_sel/_3409_",
  "u_list_sel/_3413_", "u_list_sel/_3414_", "u_list_sel/_3415_", "u_list_sel/_3416_",
  "u_list_sel/_3417_", "u_list_sel/_3418_", "u_list_sel/_3419_", "u_list_sel/_3420_",
  "u_list_sel/_3672_", "u_list_sel/_3674_", "u_list_sel/_3676_", "u_list_sel/_3678_",
  "u_list_sel/_3679_", "u_list_sel/_3681_", "u_list_sel/_3683_", "u_list_sel/_3685_",
  "u_list_sel/_3687_", "u_list_sel/_3688_", "u_list_sel/_3689_", "u_list_sel/_3691_",
  "u_list_sel/_3693_", "u_list_sel/_3694_", "u_list_sel/_3701_", "u_list_sel/_3706_",
  "u_list_sel/_3707_", "u_list_sel/_3709_", "u_list_sel/_3710_", "u_list_sel/_3713_",
  "u_list_sel/_3714_", "u_list_sel/_3715_", "u_list_sel/_3717_", "u_list_sel/_3718_",
  "u_list_sel/_3719_", "u_list_sel/_3720_", "u_list_sel/_3722_", "u_list_sel/_3724_",
  "u_list_sel/_3725_", "u_list_sel/_3727_", "u_list_sel/_3728_", "u_list_sel/_3730_",
  "u_list_sel/_3731_", "u_list_sel/_3732_", "u_list_sel/_3734_", "u_list_sel/_3735_",
  "u_list_sel/_3738_", "u_list_sel/_3740_", "u_list_sel/_3741_", "u_list_sel/_3744_",
  "u_list_sel/_3745_", "u_list_sel/_3746_", "u_list_sel/_3747_", "u_list_sel/_3749_",
  "u_list_sel/_3750_", "u_list_sel/_3751_", "u_list_sel/_3752_", "u_list_sel/_3753_",
  "u_list_sel/_3754_", "u_list_sel/_3755_", "u_list_sel/_3756_", "u_list_sel/_3757_",
  "u_list_sel/_3758_", "u_list_sel/_3763_", "u_list_sel/_3764_", "u_list_sel/_3768_",
  "u_list_sel/_3770_", "u_list_sel/_3772_", "u_list_sel/_3773_", "u_list_sel/_3774_",
  "u_list_sel/_3775_", "u_list_sel/_3776_", "u_list_sel/_3777_", "u_list_sel/_3778_",
  "u_list_sel/_3779_", "u_list_sel/_3780_", "u_list_sel/_3781_", "u_list_sel/_3783_",
  "u_list_sel/_3784_", "u_list_sel/_3785_", "u_list_sel/_3786_", "u_list_sel/_3787_",
  "u_list_sel/_3788_", "u_list_sel/_3789_", "u_list_sel/_3790_", "u_list_sel/_3794_",
  "u_list_sel/_3795_", "u_list_sel/_3796_", "u_list_sel/_3797_", "u_list_sel/_3799_",
  "u_list_sel/_3800_", "u_list_sel/_3802_", "u_list_sel/_3803_", "u_list_sel/_3804_",
  "u_list_sel/_3805_", "u_list_sel/_3807_", "u_list_sel/_3808_", "u_list_sel/_3810_",
  "u_list_sel/_3811_", "u_list_sel/_3812_", "u_list_sel/_3813_", "u_list_sel/_3814_",
  "u_list_sel/_3815_", "u_list_sel/_3816_", "u_list_sel/_3817_", "u_list_sel/_3820_",
  "u_list_sel/_3821_", "u_list_sel/_3822_", "u_list_sel/_3823_", "u_list_sel/_3824_",
  "u_list_sel/_3825_", "u_list_sel/_3826_", "u_list_sel/_3828_", "u_list_sel/_3829_",
  "u_list_sel/_3830_", "u_list_sel/_3831_", "u_list_sel/_3832_", "u_list_sel/_3838_",
  "u_list_sel/_3839_", "u_list_sel/_3841_", "u_list_sel/_3842_", "u_list_sel/_3844_",
  "u_list_sel/_3846_", "u_list_sel/_3847_", "u_list_sel/_3848_", "u_list_sel/_3849_",
  "u_list_sel/_3850_", "u_list_sel/_3851_", "u_list_sel/_3852_", "u_list_sel/_3853_",
  "u_list_sel/_3854_", "u_list_sel/_3855_", "u_list_sel/_3856_", "u_list_sel/_3857_",
  "u_list_sel/_3858_", "u_list_sel/_3860_", "u_list_sel/_3861_", "u_list_sel/_3862_",
  "u_list_sel/_3863_", "u_list_sel/_3864_", "u_list_sel/_3865_", "u_list_sel/_3866_",
  "u_list_sel/_3867_", "u_list_sel/_3868_", "u_list_sel/_3869_", "u_list_sel/_3870_",
  "u_list_sel/_3871_", "u_list_sel/_3872_", "u_list_sel/_3873_", "u_list_sel/_3874_",
  "u_list_sel/_3875_", "u_list_sel/_3876_", "u_list_sel/_3877_", "u_list_sel/_3878_",
  "u_list_sel/_3879_", "u_list_sel/_3880_", "u_list_sel/_3881_", "u_list_sel/_3882_",
  "u_list_sel/_3883_", "u_list_sel/_3884_", "u_list_sel/_3885_", "u_list_sel/_3886_",
  "u_list_sel/_3887_", "u_list_sel/_3888_", "u_list_sel/_3889_", "u_list_sel/_3890_",
  "u_list_sel/_3891_", "u_list_sel/_3892_", "u_list_sel/_3893_", "u_list_sel/_3894_",
  "u_list_sel/_3895_", "u_list_sel/_3897_", "u_list_sel/_3898_", "u_list_sel/_3899_",
  "u_list_sel/_3900_", "u_list_sel/_3901_", "u_list_sel/_3902_", "u_list_sel/_3903_",
  "u_list_sel/_3904_", "u_list_sel/_3905_", "u_list_sel/_3906_", "u_list_sel/_3908_",
  "u_list_sel/_3909_", "u_list_sel/_3910_", "u_list_sel/_3911_", "u_list_sel/_3912_",
  "u_list_sel/_3914_", "u_list_sel/_3915_", "u_list_sel/_3916_", "u_list_sel/_3917_",
  "u_list_sel/_3918_", "u_list_sel/_3919_", "u_list_sel/_3920_", "u_list_sel/_3921_",
  "u_list_sel/_3922_", "u_list_sel/_3923_", "u_list_sel/_3924_", "u_list_sel/_3925_",
  "u_list_sel/_3926_", "u_list_sel/_3927_", "u_list_sel/_3928_", "u_list_sel/_3929_",
  "u_list_sel/_3930_", "u_list_sel/_3931_", "u_list_sel/_3932_", "u_list_sel/_3933_",
  "u_list_sel/_3934_", "u_list_sel/_3935_", "u_list_sel/_3936_", "u_list_sel/_3937_",
  "u_list_sel/_3938_", "u_list_sel/_3939_", "u_list_sel/_3940_", "u_list_sel/_3941_",
  "u_list_sel/_3942_", "u_list_sel/_3943_", "u_list_sel/_3944_", "u_list_sel/_3945_",
  "u_list_sel/_3946_", "u_list_sel/_3947_", "u_list_sel/_3948_", "u_list_sel/_3953_",
  "u_list_sel/_3958_", "u_list_sel/_3959_", "u_list_sel/_3960_", "u_list_sel/_3961_",
  "u_list_sel/_3962_", "u_list_sel/_3964_", "u_list_sel/_3965_", "u_list_sel/_3966_",
  "u_list_sel/_3967_", "u_list_sel/_3968_", "u_list_sel/_3969_", "u_list_sel/_3970_",
  "u_list_sel/_3971_", "u_list_sel/_3972_", "u_list_sel/_3973_", "u_list_sel/_3975_",
  "u_list_sel/_3976_", "u_list_sel/_3977_", "u_list_sel/_3978_", "u_list_sel/_3979_",
  "u_list_sel/_3980_", "u_list_sel/_3981_", "u_list_sel/_3982_", "u_list_sel/_3983_",
  "u_list_sel/_3984_", "u_list_sel/_3985_", "u_list_sel/_3986_", "u_list_sel/_3987_",
  "u_list_sel/_3988_", "u_list_sel/_3989_", "u_list_sel/_3990_", "u_list_sel/_3991_",
  "u_list_sel/_3992_", "u_list_sel/_3993_", "u_list_sel/_3995_", "u_list_sel/_3996_",
  "u_list_sel/_3997_", "u_list_sel/_3998_", "u_list_sel/_3999_", "u_list_sel/_4000_",
  "u_list_sel/_4001_", "u_list_sel/_4003_", "u_list_sel/_4004_", "u_list_sel/_4005_",
  "u_list_sel/_4006_", "u_list_sel/_4007_", "u_list_sel/_4008_", "u_list_sel/_4009_",
  "u_list_sel/_4010_", "u_list_sel/_4011_", "u_list_sel/_4012_", "u_list_sel/_4013_",
  "u_list_sel/_4014_", "u_list_sel/_4015_", "u_list_sel/_4016_", "u_list_sel/_4017_",
  "u_list_sel/_4018_", "u_list_sel/_4019_", "u_list_sel/_4020_", "u_list_sel/_4021_",
  "u_list_sel/_4022_", "u_list_sel/_4023_", "u_list_sel/_4024_", "u_list_sel/_4025_",
  "u_list_sel/_4026_", "u_list_sel/_4027_", "u_list_sel/_4028_", "u_list_sel/_4029_",
  "u_list_sel/_4030_", "u_list_sel/_4031_", "u_list_sel/_4032_", "u_list_sel/_4033_",
  "u_list_sel/_4036_", "u_list_sel/_4037_", "u_list_sel/_4038_", "u_list_sel/_4039_",
  "u_list_sel/_4040_", "u_list_sel/_4041_", "u_list_sel/_4042_", "u_list_sel/_4043_",
  "u_list_sel/_4044_", "u_list_sel/_4045_", "u_list_sel/_4046_", "u_list_sel/_4048_",
  "u_list_sel/_4051_", "u_list_sel/_4052_", "u_list_sel/_4053_", "u_list_sel/_4054_",
  "u_list_sel/_4055_", "u_list_sel/_4057_", "u_list_sel/_4058_", "u_list_sel/_4059_",
  "u_list_sel/_4060_", "u_list_sel/_4061_", "u_list_sel/_4062_", "u_list_sel/_4064_",
  "u_list_sel/_4065_", "u_list_sel/_4067_", "u_list_sel/_4068_", "u_list_sel/_4069_",
  "u_list_sel/_4070_", "u_list_sel/_4072_", "u_list_sel/_4073_", "u_list_sel/_4074_",
  "u_list_sel/_4075_", "u_list_sel/_4076_", "u_list_sel/_4077_", "u_list_sel/_4078_",
  "u_list_sel/_4079_", "u_list_sel/_4080_", "u_list_sel/_4081_", "u_list_sel/_4082_",
  "u_list_sel/_4083_", "u_list_sel/_4084_", "u_list_sel/_4085_", "u_list_sel/_4086_",
  "u_list_sel/_4087_", "u_list_sel/_4088_", "u_list_sel/_4089_", "u_list_sel/_4090_",
  "u_list_sel/_4091_", "u_list_sel/_4092_", "u_list_sel/_4093_", "u_list_sel/_4096_",
  "u_list_sel/_4097_", "u_list_sel/_4098_", "u_list_sel/_4099_", "u_list_sel/_4100_",
  "u_list_sel/_4101_", "u_list_sel/_4102_", "u_list_sel/_4103_", "u_list_sel/_4104_",
  "u_list_sel/_4105_", "u_list_sel/_4106_", "u_list_sel/_4108_", "u_list_sel/_4109_",
  "u_list_sel/_4111_", "u_list_sel/_4112_", "u_list_sel/_4113_", "u_list_sel/_4114_",
  "u_list_sel/_4115_", "u_list_sel/_4116_", "u_list_sel/_4117_", "u_list_sel/_4120_",
  "u_list_sel/_4121_", "u_list_sel/_4122_", "u_list_sel/_4123_", "u_list_sel/_4124_",
  "u_list_sel/_4125_", "u_list_sel/_4126_", "u_list_sel/_4127_", "u_list_sel/_4128_",
  "u_list_sel/_4129_", "u_list_sel/_4130_", "u_list_sel/_4131_", "u_list_sel/_4132_",
  "u_list_sel/_4133_", "u_list_sel/_4134_", "u_list_sel/_4137_", "u_list_sel/_4138_",
  "u_list_sel/_4139_", "u_list_sel/_4140_", "u_list_sel/_4141_", "u_list_sel/_4142_",
  "u_list_sel/_4143_", "u_list_sel/_4144_", "u_list_sel/_4145_", "u_list_sel/_4146_",
  "u_list_sel/_4147_", "u_list_sel/_4148_", "u_list_sel/_4150_", "u_list_sel/_4151_",
  "u_list_sel/_4152_", "u_list_sel/_4154_", "u_list_sel/_4155_", "u_list_sel/_4156_",
  "u_list_sel/_4157_", "u_list_sel/_4158_", "u_list_sel/_4159_", "u_list_sel/_4161_",
  "u_list_sel/_4164_", "u_list_sel/_4165_", "u_list_sel/_4166_", "u_list_sel/_4168_",
  "u_list_sel/_4171_", "u_list_sel/_4172_", "u_list_sel/_4173_", "u_list_sel/_4175_",
  "u_list_sel/_4182_", "u_list_sel/_4183_", "u_list_sel/_4184_", "u_list_sel/_4188_",
  "u_list_sel/_4191_", "u_list_sel/_4192_", "u_list_sel/_4193_", "u_list_sel/_4195_",
  "u_list_sel/_4198_", "u_list_sel/_4199_", "u_list_sel/_4200_", "u_list_sel/_4202_",
  "u_list_sel/_4205_", "u_list_sel/_4206_", "u_list_sel/_4207_", "u_list_sel/_4209_",
  "u_list_sel/_4212_", "u_list_sel/_4213_", "u_list_sel/_4214_", "u_list_sel/_4216_",
  "u_list_sel/_4219_", "u_list_sel/_4220_", "u_list_sel/_4221_", "u_list_sel/_4223_",
  "u_list_sel/_4226_", "u_list_sel/_4227_", "u_list_sel/_4228_", "u_list_sel/_4230_",
  "u_list_sel/_4233_", "u_list_sel/_4234_", "u_list_sel/_4235_", "u_list_sel/_4237_",
  "u_list_sel/_4240_", "u_list_sel/_4241_", "u_list_sel/_4242_", "u_list_sel/_4244_",
  "u_list_sel/_4247_", "u_list_sel/_4248_", "u_list_sel/_4249_", "u_list_sel/_4251_",
  "u_list_sel/_4258_", "u_list_sel/_4259_", "u_list_sel/_4260_", "u_list_sel/_4264_",
  "u_list_sel/_4267_", "u_list_sel/_4268_", "u_list_sel/_4269_", "u_list_sel/_4271_",
  "u_list_sel/_4274_", "u_list_sel/_4275_", "u_list_sel/_4276_", "u_list_sel/_4278_",
  "u_list_sel/_4281_", "u_list_sel/_4282_", "u_list_sel/_4283_", "u_list_sel/_4285_",
  "u_list_sel/_4288_", "u_list_sel/_4289_", "u_list_sel/_4290_", "u_list_sel/_4292_",
  "u_list_sel/_4295_", "u_list_sel/_4296_", "u_list_sel/_4297_", "u_list_sel/_4299_",
  "u_list_sel/_4302_", "u_list_sel/_4303_", "u_list_sel/_4304_", "u_list_sel/_4306_",
  "u_list_sel/_4309_", "u_list_sel/_4310_", "u_list_sel/_4311_", "u_list_sel/_4313_",
  "u_list_sel/_4316_", "u_list_sel/_4317_", "u_list_sel/_4318_", "u_list_sel/_4320_",
  "u_list_sel/_4323_", "u_list_sel/_4324_", "u_list_sel/_4325_", "u_list_sel/_4327_",
  "u_list_sel/_4334_", "u_list_sel/_4335_", "u_list_sel/_4336_", "u_list_sel/_4340_",
  "u_list_sel/_4343_", "u_list_sel/_4344_", "u_list_sel/_4345_", "u_list_sel/_4347_",
  "u_list_sel/_4350_", "u_list_sel/_4351_", "u_list_sel/_4352_", "u_list_sel/_4354_",
  "u_list_sel/_4357_", "u_list_sel/_4358_", "u_list_sel/_4359_", "u_list_sel/_4361_",
  "u_list_sel/_4364_", "u_list_sel/_4365_", "u_list_sel/_4366_", "u_list_sel/_4368_",
  "u_list_sel/_4371_", "u_list_sel/_4372_", "u_list_sel/_4373_", "u_list_sel/_4375_",
  "u_list_sel/_4378_", "u_list_sel/_4379_", "u_list_sel/_4380_", "u_list_sel/_4382_",
  "u_list_sel/_4385_", "u_list_sel/_4386_", "u_list_sel/_4387_", "u_list_sel/_4389_",
  "u_list_sel/_4392_", "u_list_sel/_4393_", "u_list_sel/_4394_", "u_list_sel/_4396_",
  "u_list_sel/_4399_", "u_list_sel/_4400_", "u_list_sel/_4401_", "u_list_sel/_4403_",
  "u_list_sel/_4406_", "u_list_sel/_4407_", "u_list_sel/_4408_", "u_list_sel/_4410_",
  "u_list_sel/_4413_", "u_list_sel/_4414_", "u_list_sel/_4415_", "u_list_sel/_4417_",
  "u_list_sel/_4420_", "u_list_sel/_4421_", "u_list_sel/_4422_", "u_list_sel/_4428_",
  "u_list_sel/_4429_", "u_list_sel/_4430_", "u_list_sel/_4431_", "u_list_sel/_4432_",
  "u_list_sel/_4433_", "u_list_sel/_4434_", "u_list_sel/_4435_", "u_list_sel/_4436_",
  "u_list_sel/_4437_", "u_list_sel/_4438_", "u_list_sel/_4439_", "u_list_sel/_4441_",
  "u_list_sel/_4442_", "u_list_sel/_4443_", "u_list_sel/_4444_", "u_list_sel/_4445_",
  "u_list_sel/_4446_", "u_list_sel/_4447_", "u_list_sel/_4448_", "u_list_sel/_4449_",
  "u_list_sel/_4451_", "u_list_sel/_4452_", "u_list_sel/_4453_", "u_list_sel/_4454_",
  "u_list_sel/_4455_", "u_list_sel/_4456_", "u_list_sel/_4458_", "u_list_sel/_4459_",
  "u_list_sel/_4460_", "u_list_sel/_4464_", "u_list_sel/_4465_", "u_list_sel/_4466_",
  "u_list_sel/_4467_", "u_list_sel/_4468_", "u_list_sel/_4469_", "u_list_sel/_4470_",
  "u_list_sel/_4471_", "u_list_sel/_4472_", "u_list_sel/_4473_", "u_list_sel/_4474_",
  "u_list_sel/_4475_", "u_list_sel/_4476_", "u_list_sel/_4477_", "u_list_sel/_4478_",
  "u_list_sel/_4479_", "u_list_sel/_4480_", "u_list_sel/_4481_", "u_list_sel/_4483_",
  "u_list_sel/_4484_", "u_list_sel/_4485_", "u_list_sel/_4486_", "u_list_sel/_4487_",
  "u_list_sel/_4488_", "u_list_sel/_4489_", "u_list_sel/_4490_", "u_list_sel/_4491_",
  "u_list_sel/_4493_", "u_list_sel/_4494_", "u_list_sel/_4495_", "u_list_sel/_4498_",
  "u_list_sel/_4499_", "u_list_sel/_4500_", "u_list_sel/_4501_", "u_list_sel/_4502_",
  "u_list_sel/_4503_", "u_list_sel/_4505_", "u_list_sel/_4506_", "u_list_sel/_4507_",
  "u_list_sel/_4508_", "u_list_sel/_4509_", "u_list_sel/_4510_", "u_list_sel/_4511_",
  "u_list_sel/_4512_", "u_list_sel/_4513_", "u_list_sel/_4514_", "u_list_sel/_4515_",
  "u_list_sel/_4516_", "u_list_sel/_4517_", "u_list_sel/_4518_", "u_list_sel/_4519_",
  "u_list_sel/_4521_", "u_list_sel/_4522_", "u_list_sel/_4523_", "u_list_sel/_4524_",
  "u_list_sel/_4525_", "u_list_sel/_4526_", "u_list_sel/_4528_", "u_list_sel/_4529_",
  "u_list_sel/_4530_", "u_list_sel/_4533_", "u_list_sel/_4534_", "u_list_sel/_4535_",
  "u_list_sel/_4536_", "u_list_sel/_4537_", "u_list_sel/_4538_", "u_list_sel/_4539_",
  "u_list_sel/_4540_", "u_list_sel/_4541_", "u_list_sel/_4542_", "u_list_sel/_4543_",
  "u_list_sel/_4544_", "u_list_sel/_4545_", "u_list_sel/_4546_", "u_list_sel/_4547_",
  "u_list_sel/_4548_", "u_list_sel/_4549_", "u_list_sel/_4550_", "u_list_sel/_4551_",
  "u_list_sel/_4552_", "u_list_sel/_4553_", "u_list_sel/_4554_", "u_list_sel/_4555_",
  "u_list_sel/_4556_", "u_list_sel/_4557_", "u_list_sel/_4558_", "u_list_sel/_4559_",
  "u_list_sel/_4560_", "u_list_sel/_4561_", "u_list_sel/_4562_", "u_list_sel/_4563_",
  "u_list_sel/_4564_", "u_list_sel/_4565_", "u_list_sel/_4566_", "u_list_sel/_4567_",
  "u_list_sel/_4568_", "u_list_sel/_4575_", "u_list_sel/_4576_", "u_list_sel/_4603_",
  "u_list_sel/_4608_", "u_list_sel/_4609_", "u_list_sel/_4625_", "u_list_sel/_4630_",
  "u_list_sel/_4631_", "u_list_sel/_4643_", "u_list_sel/_4644_", "u_list_sel/_4645_",
  "u_list_sel/_4646_", "u_list_sel/_4647_", "u_list_sel/_4648_", "u_list_sel/_4649_",
  "u_list_sel/_4650_", "u_list_sel/_4651_", "u_list_sel/_4652_", "u_list_sel/_4663_",
  "u_list_sel/_4664_", "u_list_sel/_4665_", "u_list_sel/_4666_", "u_list_sel/_4667_",
  "u_list_sel/_4668_", "u_list_sel/_4669_", "u_list_sel/_4670_", "u_list_sel/_4671_",
  "u_list_sel/_4672_", "u_list_sel/_4673_", "u_list_sel/_4674_", "u_list_sel/_4675_",
  "u_list_sel/_4676_", "u_list_sel/_4677_", "u_list_sel/_4678_", "u_list_sel/_4679_",
  "u_list_sel/_4680_", "u_list_sel/_4681_", "u_list_sel/_4682_", "u_list_sel/_4683_",
  "u_list_sel/_4684_", "u_list_sel/_4685_", "u_list_sel/_4686_", "u_list_sel/_4687_",
  "u_list_sel/_4688_", "u_list_sel/_4689_", "u_list_sel/_4690_", "u_list_sel/_4691_",
  "u_list_sel/_4692_", "u_list_sel/_4693_", "u_list_sel/_4694_", "u_list_sel/_4695_",
  "u_list_sel/_4696_", "u_list_sel/_4697_", "u_list_sel/_4698_", "u_list_sel/_4699_",
  "u_list_sel/_4700_", "u_list_sel/_4701_", "u_list_sel/_4702_", "u_list_sel/_4703_",
  "u_list_sel/_4705_", "u_list_sel/_4706_", "u_list_sel/_4707_", "u_list_sel/_4708_",
  "u_list_sel/_4709_", "u_list_sel/_4710_", "u_list_sel/_4711_", "u_list_sel/_4712_",
  "u_list_sel/_4713_", "u_list_sel/_4714_", "u_list_sel/_4715_", "u_list_sel/_4716_",
  "u_list_sel/_4717_", "u_list_sel/_4718_", "u_list_sel/_4719_", "u_list_sel/_4720_",
  "u_list_sel/_4721_", "u_list_sel/_4722_", "u_list_sel/_4723_", "u_list_sel/_4724_",
  "u_list_sel/_4725_", "u_list_sel/_4726_", "u_list_sel/_4727_", "u_list_sel/_4728_",
  "u_list_sel/_4729_", "u_list_sel/_4730_", "u_list_sel/_4731_", "u_list_sel/_4732_",
  "u_list_sel/_4733_", "u_list_sel/_4734_", "u_list_sel/_4735_", "u_list_sel/_4736_",
  "u_list_sel/_4737_", "u_list_sel/_4738_", "u_list_sel/_4739_", "u_list_sel/_4740_",
  "u_list_sel/_4741_", "u_list_sel/_4742_", "u_list_sel/_4743_", "u_list_sel/_4744_",
  "u_list_sel/_4745_", "u_list_sel/_4747_", "u_list_sel/_4748_", "u_list_sel/_4749_",
  "u_list_sel/_4750_", "u_list_sel/_4751_", "u_list_sel/_4752_", "u_list_sel/_4753_",
  "u_list_sel/_4754_", "u_list_sel/_4755_", "u_list_sel/_4756_", "u_list_sel/_4757_",
  "u_list_sel/_4758_", "u_list_sel/_4759_", "u_list_sel/_4760_", "u_list_sel/_4761_",
  "u_list_sel/_4763_", "u_list_sel/_4764_", "u_list_sel/_4765_", "u_list_sel/_4766_",
  "u_list_sel/_4767_", "u_list_sel/_4768_", "u_list_sel/_4769_", "u_list_sel/_4770_",
  "u_list_sel/_4771_", "u_list_sel/_4772_", "u_list_sel/_4773_", "u_list_sel/_4774_",
  "u_list_sel/place2567", "u_list_sel/place2571", "u_list_sel/place2572",
  "u_list_sel/place2573", "u_list_sel/place2574", "u_list_sel/place2581",
  "u_list_sel/place2582", "u_list_sel/place2583", "u_list_sel/place2611",
  "u_list_sel/place2612", "u_list_sel/place2647", "u_list_sel/place2648",
  "u_list_sel/place2649",
]

# Size of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 2500

[[goal]]
figure = "nets_rerouted"
max = 5000

# SRAMs of this partition, and those of the rest of the design that the bench runs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Port budgets
# The top takes 70% of the cycle outside every port in func; in shift every
# port has 4 ns, as at the top.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# One SDC for both modes; it reads the mode's name
[[mode]]
name = "func"
sdc = ["constraints/gcd_row.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcd_row.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# emux_slice_ais.frozen.toml : start and exceptions of the ECO's frozen check
# ----------------------------------------------------------------------------
# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO stage's
# record of the cells it changed. Do not edit by hand.

[frozen]
start  = "build/emux_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_064859_",
  "_064860_",
  "_064861_",
  "_064862_",
  "_064863_",
  "_064864_",
  "_064865_",
  "_064866_",
  "_064867_",
  "_064868_",
  "_064869_",
  "_064870_",
  "_064871_",
  "_064872_",
  "_064873_",
  "_064874_",
  "_064875_",
  "_066878_",
  "_066879_",
  "_066880_",
  "_067620_",
  "_067621_",
  "_067622_",
  "_067623_",
  "_067624_",
  "_068128_",
  "_068129_",
  "_068130_",
  "_068131_",
  "_068132_",
  "_068133_",
  "_068134_",
  "_068135_",
  "_068136_",
  "_068138_",
  "_068139_",
  "_068140_",
  "_068141_",
  "_068142_",
  "_068143_",
  "_068144_",
  "_068145_",
  "_068266_",
  "_068399_",
  "_068496_",
  "_075425_",
  "_075426_",
  "_075427_",
  "_075428_",
  "_075429_",
  "_075430_",
  "_075431_",
  "_075432_",
  "_075433_",
  "_075434_",
  "_075435_",
  "_075436_",
  "_075437_",
  "_075438_",
  "_075439_",
  "_075440_",
  "_075441_",
  "_075442_",
  "_075443_",
  "_075444_",
  "_075445_",
  "_075446_",
  "_075447_",
  "_076190_",
  "_076191_",
  "_076192_",
  "_076193_",
  "_076194_",
  "_076195_",
  "_076196_",
  "_076197_",
  "_076198_",
  "_076199_",
  "_077707_",
  "_078012_",
  "_078146_",
  "_078147_",
  "_079329_",
  "_079330_",
  "_079331_",
  "_079332_",
  "_079333_",
  "_079334_",
  "_079335_",
  "_079336_",
  "_079337_",
  "_079338_",
  "_079339_",
  "_079340_",
  "_079341_",
  "_079342_",
  "_079343_",
  "_079344_",
  "_079345_",
  "_079346_",
  "_079347_",
  "_079348_",
  "_079349_",
  "_079350_",
  "_079351_",
  "_079352_",
  "_079353_",
  "_079354_",
  "_079355_",
  "_079356_",
  "_079357_",
  "_079358_",
  "_079979_",
  "_080475_",
  "_080690_",
  "_082234_",
  "_082235_",
  "_082236_",
  "_082237_",
  "_082238_",
  "_082239_",
  "_082240_",
  "_082241_",
  "_082242_",
  "_082243_",
  "_082244_",
  "_082245_",
  "_082246_",
  "_082247_",
  "_082248_",
  "_082249_",
  "_082250_",
  "_084699_",
  "_084700_",
  "_084701_",
  "_084702_",
  "_084703_",
  "_084704_",
  "_084705_",
  "_084706_",
  "_084707_",
  "_084724_",
  "_084725_",
  "_084726_",
  "_084727_",
  "_084728_",
  "_084729_",
  "_084730_",
  "_084731_",
  "_084732_",
  "_084733_",
  "_084734_",
  "_084735_",
  "_084736_",
  "_084737_",
  "_084738_",
  "_084739_",
  "_084740_",
  "_084741_",
  "_084742_",
  "_084760_",
  "_084761_",
  "_085252_",
  "_085253_",
  "_085254_",
  "_085255_",
  "_085256_",
  "_085499_",
  "_085713_",
  "_085714_",
  "_085783_",
  "_085784_",
  "_086817_",
  "_086818_",
  "_086819_",
  "_086821_",
  "_086822_",
  "_086823_",
  "_087045_",
  "_087046_",
  "_087047_",
  "_087048_",
  "_087049_",
  "_087050_",
  "_087051_",
  "_087052_",
  "_087053_",
  "_087054_",
  "_087074_",
  "_087075_",
  "_087076_",
  "_087105_",
  "_087106_",
  "_087107_",
  "_087108_",
  "_087109_",
  "_087110_",
  "_087111_",
  "_087112_",
  "_087113_",
  "_087114_",
  "_087358_",
  "_087359_",
  "_087360_",
  "_087361_",
  "_087362_",
  "_087526_",
  "_091493_",
  "_092251_",
  "_092252_",
  "_092253_",
  "_092254_",
  "_092255_",
  "_092256_",
  "_092257_",
  "_092562_",
  "_092563_",
  "_092758_",
  "_092759_",
  "_092760_",
  "_092761_",
  "_092816_",
  "_097611_",
  "_097970_",
  "_098098_",
  "_098099_",
  "_098141_",
  "_098142_",
  "_098143_",
  "_098296_",
  "_098332_",
  "_098333_",
  "_098334_",
  "_102451_",
  "hold22842",
  "hold23239",
  "rebuffer10111",
  "rebuffer10411",
  "rebuffer10467",
  "rebuffer10570",
  "rebuffer10778",
  "rebuffer14724",
  "rebuffer1833",
  "rebuffer1834",
  "rebuffer1835",
  "rebuffer1836",
  "rebuffer1837",
  "rebuffer2232",
  "rebuffer2293",
  "rebuffer2294",
  "rebuffer2295",
  "rebuffer2296",
  "rebuffer2544",
  "rebuffer2545",
  "rebuffer2546",
  "rebuffer2547",
  "rebuffer2548",
  "rebuffer2549",
  "rebuffer2550",
  "rebuffer2551",
  "rebuffer2552",
  "rebuffer2553",
  "rebuffer2554",
  "rebuffer2555",
  "rebuffer2556",
  "rebuffer2557",
  "rebuffer2558",
  "rebuffer2559",
  "rebuffer2639",
  "rebuffer2640",
  "rebuffer2641",
  "rebuffer2642",
  "rebuffer2643",
  "rebuffer2644",
  "rebuffer2645",
  "rebuffer2825",
  "rebuffer8511",
  "remap11909",
  "remap11910",
  "remap11911",
  "remap11995",
  "remap13300",
  "remap13301",
  "remap13403",
  "remap13404",
  "remap13628",
  "remap13629",
  "u_out.ais_active$_SDFFE_PP0P_",
  "u_regs.force_ais$_SDFFE_PP0P_",
]
reason = "287 start cells of the old cones of the changed registers were swept when the patched cones replaced them, 0 were taken out and 0 moved by the ECO's repairs, and the 2 new flip-flops join the clock tree"

# Cells of release 1.0 that the ECO removed or moved, all in the arctangent's
# replaced narrowing and input cones. Written by flow/eco_except.py.
[frozen]
except = [
    "_38434_",
    "_38454_",
    "_38456_",
    "_38457_",
    "_38458_",
    "_38459_",
    "_38460_",
    "_38465_",
    "_38466_",
    "_38469_",
    "_38470_",
    "_38471_",
    "_38472_",
    "_38473_",
    "_38474_",
    "_38475_",
    "_38476_",
    "_38477_",
    "_38478_",
    "_38479_",
    "_38480_",
    "_38481_",
    "_38482_",
    "_38484_",
    "_38485_",
    "_38486_",
    "_38488_",
    "_38490_",
    "_38492_",
    "_38493_",
    "_38494_",
    "_38496_",
    "_38513_",
    "_38516_",
    "_38518_",
    "_38523_",
    "_38524_",
    "_38526_",
    "_38527_",
    "_38528_",
    "_38532_",
    "_38533_",
    "_38534_",
    "_38535_",
    "_38536_",
    "_38537_",
    "_38538_",
    "_38539_",
    "_38540_",
    "_38542_",
    "_38543_",
    "_38544_",
    "_38546_",
    "_38547_",
    "_38549_",
    "_38550_",
    "_38551_",
    "_38554_",
    "_38555_",
    "_38556_",
    "_38647_",
    "_38650_",
    "_38659_",
    "_38662_",
    "_38664_",
    "_38666_",
    "_38671_",
    "_38673_",
    "_38674_",
    "_38676_",
    "_38677_",
    "_38681_",
    "_38683_",
    "_38685_",
    "_38686_",
    "_38688_",
    "_38692_",
    "_38694_",
    "_38695_",
    "_38697_",
    "_38698_",
    "_38700_",
    "_38701_",
    "_38706_",
    "_38709_",
    "_38710_",
    "_38712_",
    "_38713_",
    "_38715_",
    "_38716_",
    "_38718_",
    "_38720_",
    "_38721_",
    "_38723_",
    "_38724_",
    "_38728_",
    "_38731_",
    "_38732_",
    "_38735_",
    "_38739_",
    "_38740_",
    "_38742_",
    "_38743_",
    "_38745_",
    "_38746_",
    "_38747_",
    "_38748_",
    "_38749_",
    "_38752_",
    "_38754_",
    "_38755_",
    "_38757_",
    "_38758_",
    "_38759_",
    "_38761_",
    "_38762_",
    "_38764_",
    "_38765_",
    "_38767_",
    "_38769_",
    "_38770_",
    "_38771_",
    "_38773_",
    "_38774_",
    "_38776_",
    "_38777_",
    "_38779_",
    "_38780_",
    "_38781_",
    "_38782_",
    "_38783_",
    "_38785_",
    "_38786_",
    "_38787_",
    "_38788_",
    "_38789_",
    "_38791_",
    "_38792_",
    "fanout4869",
    "rebuffer1203",
    "rebuffer1358",
    "rebuffer1359",
    "rebuffer1360",
    "rebuffer1361",
    "rebuffer1362",
    "rebuffer2752",
    "rebuffer2753",
    "rebuffer2754",
    "rebuffer2755",
    "rebuffer2756",
    "rebuffer2757",
    "rebuffer2758",
    "rebuffer2759",
    "rebuffer554",
    "rebuffer557",
    "rebuffer559",
    "rebuffer560",
    "remap4505",
    "_38435_",
    "_38449_",
    "_38452_",
    "_38495_",
    "_38499_",
    "_38505_",
    "_38506_",
    "_38507_",
    "_38508_",
    "_38509_",
    "_38511_",
    "_38515_",
    "_38548_",
    "_38553_",
    "_38687_",
    "_38693_",
    "_38699_",
    "_38711_",
    "_38750_",
    "_38756_",
    "fanout4884",
    "hold163",
    "hold166",
    "hold168",
    "hold193",
]

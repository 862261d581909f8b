# written by the ECO stage (eco/functional_eco.tcl): the start cells that the patch left dead, and the spare flops
[frozen]
reason = "the ECO sweeps the start cells that only the replaced logic of the counters and the access error read, and adds spare flops, which sit off the clock tree with their clock tied low"
except = [
  "_056389_",
  "_056709_",
  "_056710_",
  "_056711_",
  "_056929_",
  "_056930_",
  "_056934_",
  "_058063_",
  "_058067_",
  "_058068_",
  "_058069_",
  "_058070_",
  "_058071_",
  "_058072_",
  "_058073_",
  "_058074_",
  "_058075_",
  "_058076_",
  "_058077_",
  "_058078_",
  "_058079_",
  "_058080_",
  "_058081_",
  "_058082_",
  "_058083_",
  "_058084_",
  "_058089_",
  "_058090_",
  "_058499_",
  "_058500_",
  "_058501_",
  "_058502_",
  "_058503_",
  "_058504_",
  "_058505_",
  "_058506_",
  "_058507_",
  "_058508_",
  "_058509_",
  "_058510_",
  "_058511_",
  "_058512_",
  "_058513_",
  "_058527_",
  "_058528_",
  "_058529_",
  "_058530_",
  "_058531_",
  "_058532_",
  "_058533_",
  "_058534_",
  "_058535_",
  "_058536_",
  "_058537_",
  "_058538_",
  "_058539_",
  "_058540_",
  "_058541_",
  "_058542_",
  "_058543_",
  "_058544_",
  "_058545_",
  "_058546_",
  "_058547_",
  "_058548_",
  "_058549_",
  "_058550_",
  "_058551_",
  "_058552_",
  "_058553_",
  "_058554_",
  "_058555_",
  "_058556_",
  "_058557_",
  "_058558_",
  "_058559_",
  "_058560_",
  "_058561_",
  "_058562_",
  "_058563_",
  "_058564_",
  "_058565_",
  "_058566_",
  "_058567_",
  "_058568_",
  "_058569_",
  "_058570_",
  "_058571_",
  "_058572_",
  "_058573_",
  "_058574_",
  "_058575_",
  "_058576_",
  "_058577_",
  "_058578_",
  "_058579_",
  "_058580_",
  "_058581_",
  "_058582_",
  "_058583_",
  "_058584_",
  "_058585_",
  "_058586_",
  "_058587_",
  "_058588_",
  "_058589_",
  "_058590_",
  "_058591_",
  "_058592_",
  "_058593_",
  "_058594_",
  "_058595_",
  "_058596_",
  "_058597_",
  "_058598_",
  "_058599_",
  "_058600_",
  "_058601_",
  "_058602_",
  "_058603_",
  "_058604_",
  "_058605_",
  "_058606_",
  "_058607_",
  "_058608_",
  "_058609_",
  "_058610_",
  "_058611_",
  "_058612_",
  "_058613_",
  "_058614_",
  "_058615_",
  "_058616_",
  "_058617_",
  "_058618_",
  "_058619_",
  "_058620_",
  "_058621_",
  "_058622_",
  "_058623_",
  "_058624_",
  "_058625_",
  "_058626_",
  "_058627_",
  "_058628_",
  "_058629_",
  "_058630_",
  "_058631_",
  "_058632_",
  "_058633_",
  "_058634_",
  "_058635_",
  "_058636_",
  "_058637_",
  "_058638_",
  "_058639_",
  "_058640_",
  "_058641_",
  "_058642_",
  "_058643_",
  "_058644_",
  "_058645_",
  "_058646_",
  "_058647_",
  "_058648_",
  "_058649_",
  "_058650_",
  "_058651_",
  "_058652_",
  "_058653_",
  "_058654_",
  "_058655_",
  "_058656_",
  "_058658_",
  "_058659_",
  "_058660_",
  "_058661_",
  "_058662_",
  "_058663_",
  "_058664_",
  "_058665_",
  "_058666_",
  "_058667_",
  "_058668_",
  "_058669_",
  "_058670_",
  "_058671_",
  "_058672_",
  "_058673_",
  "_058674_",
  "_058675_",
  "_058676_",
  "_058677_",
  "_058678_",
  "_058679_",
  "_058680_",
  "_058681_",
  "_058682_",
  "_058683_",
  "_058684_",
  "_058685_",
  "_058686_",
  "_058687_",
  "_058688_",
  "_058689_",
  "_058690_",
  "_058691_",
  "_058692_",
  "_058693_",
  "_058694_",
  "_058695_",
  "_058696_",
  "_058697_",
  "_058698_",
  "_058699_",
  "_058700_",
  "_058701_",
  "_058702_",
  "_058703_",
  "_058704_",
  "_058705_",
  "_058706_",
  "_058707_",
  "_058708_",
  "_058709_",
  "_058710_",
  "_058711_",
  "_058712_",
  "_058713_",
  "_058714_",
  "_058715_",
  "_058716_",
  "_058717_",
  "_058718_",
  "_058719_",
  "_058720_",
  "_058721_",
  "_058722_",
  "_058723_",
  "_058724_",
  "_058725_",
  "_058726_",
  "_058727_",
  "_058728_",
  "_058729_",
  "_058730_",
  "_058731_",
  "_058732_",
  "_058733_",
  "_058734_",
  "_061115_",
  "_061180_",
  "_061181_",
  "_062366_",
  "_062367_",
  "_062368_",
  "_062369_",
  "_062371_",
  "_062372_",
  "_062373_",
  "_062374_",
  "_062375_",
  "_062376_",
  "_062434_",
  "_062435_",
  "_062436_",
  "_062437_",
  "_062438_",
  "_062439_",
  "_062440_",
  "_062441_",
  "_062442_",
  "_062443_",
  "_062444_",
  "_062445_",
  "_062446_",
  "_062447_",
  "_062448_",
  "_062449_",
  "_062450_",
  "_062451_",
  "_062452_",
  "_062453_",
  "_062454_",
  "_062455_",
  "_062456_",
  "_062457_",
  "_062458_",
  "_062459_",
  "_062460_",
  "_062461_",
  "_062462_",
  "_062463_",
  "_062464_",
  "_062465_",
  "_062466_",
  "_062467_",
  "_062468_",
  "_062469_",
  "_062470_",
  "_062471_",
  "_062472_",
  "_062473_",
  "_062474_",
  "_062475_",
  "_062476_",
  "_062477_",
  "_062478_",
  "_062479_",
  "_062480_",
  "_062481_",
  "_062482_",
  "_062483_",
  "_062484_",
  "_062485_",
  "_062486_",
  "_062487_",
  "_062488_",
  "_062489_",
  "_062490_",
  "_062491_",
  "_066071_",
  "_080883_",
  "_080984_",
  "_081058_",
  "_081059_",
  "_081068_",
  "_081510_",
  "_081849_",
  "_082576_",
  "_083746_",
  "_083747_",
  "_083748_",
  "_083749_",
  "_083750_",
  "_083751_",
  "_083752_",
  "_083753_",
  "_083754_",
  "_083755_",
  "_083756_",
  "_083757_",
  "_083758_",
  "_083759_",
  "_083760_",
  "_083761_",
  "_083762_",
  "_083763_",
  "_083764_",
  "_083765_",
  "_083766_",
  "_083767_",
  "_083768_",
  "_083770_",
  "_083771_",
  "_083772_",
  "_083773_",
  "_083774_",
  "_083775_",
  "_083776_",
  "_083777_",
  "_083778_",
  "_083779_",
  "_083780_",
  "_083781_",
  "_083782_",
  "_083783_",
  "_083784_",
  "_083785_",
  "_083786_",
  "_083787_",
  "_083788_",
  "_083789_",
  "_083790_",
  "_083791_",
  "_083792_",
  "_083793_",
  "_083794_",
  "_083795_",
  "_083796_",
  "_083797_",
  "_083798_",
  "_083799_",
  "_083800_",
  "_083801_",
  "_083802_",
  "_083803_",
  "_083804_",
  "_087884_",
  "_087885_",
  "_087886_",
  "_087887_",
  "_087888_",
  "_087889_",
  "_087890_",
  "_087891_",
  "_087892_",
  "_087893_",
  "_087894_",
  "_087895_",
  "_089024_",
  "_089025_",
  "_089716_",
  "_090167_",
  "_091897_",
  "_092856_",
  "_092873_",
  "_093358_",
  "_093583_",
  "_094998_",
  "_094999_",
  "_095000_",
  "_095001_",
  "_095448_",
  "_096346_",
  "load_slew22382",
  "remap16263",
  "remap17111",
  "remap17112",
  "remap19452",
  "remap19453",
  "spare_00_flop",
  "spare_01_flop",
  "spare_02_flop",
  "spare_03_flop",
  "spare_04_flop",
  "spare_05_flop",
  "spare_06_flop",
  "spare_07_flop",
  "spare_08_flop",
  "spare_09_flop",
  "spare_10_flop",
  "spare_11_flop",
  "spare_12_flop",
  "spare_13_flop",
  "spare_14_flop",
  "spare_15_flop",
  "spare_16_flop",
  "spare_17_flop",
  "spare_18_flop",
  "spare_19_flop",
  "spare_20_flop",
  "spare_21_flop",
  "spare_22_flop",
  "spare_23_flop",
]

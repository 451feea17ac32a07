ae95c3e19981601b1797a916cc4e31d48c6f2db38c7396513c38972752adb762  build/scu_partition/final/scu_partition.def
4e7f8807fb15730b2aaff854798a32036baba4632fae7d13ee576af346d01a41  build/crewel_scu/final/crewel_scu.def

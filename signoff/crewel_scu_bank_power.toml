# A what-if of the top's drop with each bank at the 1.6 mW that the
# requirements assume: a partition then draws 76.2 - 8 x 5.85 = 29.4 mW in
# place of its own run's 76.2 mW. Not a sign-off configuration.
include = ["signoff/crewel_scu.toml"]
name = "crewel_scu_bank_power"

[power]
macro_mw.scu_partition = 29.4

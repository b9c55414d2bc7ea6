# OpenROAD database of a trial's DEF, for the timing and power scripts

foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
write_db $::env(TRIAL_DB)

# The technology LEF gives the cuts no resistance, so they take the values
# (ohms a cut) that sign-off's extraction uses.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# chain plan: scan port bit, clock domain and the share of that domain's flops.
# A chain never mixes bank and core clocks, and no chain may end on the first stage of a synchronizer.
# The partition's chains 0 to 3 are the top's chains 4b to 4b+3 for bank b; the top's own are 16 to 19.
set chain_plan {
  cpnc_bank {
    0 {domain bank share 1/1}
    1 {domain core share 1/3}
    2 {domain core share 1/3}
    3 {domain core share 1/3}
  }
  cpnc {
    16 {domain core share 1/4}
    17 {domain core share 1/4}
    18 {domain core share 1/4}
    19 {domain core share 1/4}
  }
}

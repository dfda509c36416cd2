layout of cpnc_bank for the test case

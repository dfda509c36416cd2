layout of cpnc for the test case

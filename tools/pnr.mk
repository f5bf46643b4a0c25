# Place and route tool

PNR_THREADS := 4
PNR = laypnr -no_splash -threads $(PNR_THREADS) -exit
PNR_LOG = -log

# Bound the clock tree's skew, which the tree builder otherwise spends on timing, and build it of buffers alone
export PNR_CTS_ARGS = -max_skew 25 -no_inverters

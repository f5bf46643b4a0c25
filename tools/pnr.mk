# Place and route tool

PNR_THREADS := 4
PNR = laypnr -no_splash -threads $(PNR_THREADS) -exit
PNR_LOG = -log

# Layout runner: the router and placer take OpenROAD scripts; the thread count is pinned so runs repeat exactly.
PNR = laypnr -threads $(THREADS) -no_splash -exit

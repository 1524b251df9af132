# PLACE AND ROUTE
PNR := laypnr
PNR_RUN := $(PNR) -exit -no_init -no_splash

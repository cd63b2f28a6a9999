SIM_THREADS ?= 4
SIM_SEED ?= 1

# cells run at zero delay from their kit models, with the specify blocks left out
SIM = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify

# $(call simulate,top,include folder,files,log): four-state run from an unknown start, non-zero exit on any error
simulate = $(SIM) --top $(1) -I $(2) $(3) > $(4) 2>&1

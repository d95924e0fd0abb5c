# simulator command of the rate-switch check in mk/rateswitch.mk

POPPY ?= poppy

# $(call rate_switch_simulate,FILES,LOG): zero delay, timing checks off, flip-flops from random values
rate_switch_simulate = $(POPPY) sim --threads $(RATE_SWITCH_THREADS) --seed 1 --timescale 1ns/1ps \
    -notimingchecks -initreg random:1 --top rate_switch_tb $(1) > $(2) 2>&1

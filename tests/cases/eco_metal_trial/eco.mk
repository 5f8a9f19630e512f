# Trial of a metal-only change on the spare islands
ECO_KIND := metal
ECO_BASE := build/flow/finish

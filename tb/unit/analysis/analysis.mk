# Analysis bank and FFT core: unit tests and out-of-context timing

.PHONY: analysis-test analysis-timing

analysis-test:
	bash tb/unit/fft/run.sh
	bash tb/unit/analysis/run.sh

analysis-timing:
	sh tb/unit/analysis/timing.sh

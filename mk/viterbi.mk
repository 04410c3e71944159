VITERBI_FLOW := flow/scripts/viterbi_flow.sh

.PHONY: viterbi-full viterbi-block
viterbi-full:
	NUM_CORES=$${NUM_CORES:-4} $(VITERBI_FLOW) run full

viterbi-block: viterbi-full
	flow/scripts/viterbi_block.sh
	flow/scripts/viterbi_noise.sh
	cp $$(flow/scripts/viterbi_flow.sh dir full)/noise/band.tsv runs/viterbi-block/band.tsv

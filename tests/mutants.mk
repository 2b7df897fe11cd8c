# Mutants of the folded lines

.PHONY: fold_mutants

fold_mutants:

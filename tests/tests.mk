# Front-end checks for continuous integration: the reference model's own tests
# and the sign-off groups that need only the sources.

.PHONY: model-test signoff-front

model-test:
	/usr/bin/python3 -m pytest -q tests/test_model.py

# A run empties its folder, so it has one of its own.
signoff-front:
	signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants --out build/signoff/front

ci:: model-test signoff-front

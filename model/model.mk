# Protocol models, run outside CI
.PHONY: model
model:
	sh model/murphi/run.sh

# Hemipode-PNC reference model

f68e5237c7110314bfb712f063370d283fd693426ddc51b230d97897451dc1c3  358321 cells, 30450 nets

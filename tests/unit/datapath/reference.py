# Python statement of the hash, window rules and cookie MAC, for vector generation
import random, sys
M32=0xFFFFFFFF
def words(v,n): return [(v>>(16*i))&0xFFFF for i in range(n)]
def fhash(key, seed):
    k=words(key,6)+[0,0]; s=words(seed,16)
    x=sum((k[2*i]^s[2*i])*(k[2*i+1]^s[2*i+1]) for i in range(4))&M32
    y=sum((k[2*i]^s[8+2*i])*(k[2*i+1]^s[9+2*i]) for i in range(4))&M32
    b0=((x>>15)^x)&0x1FFFF; tag=((y>>11)^y)&0x1FFFFF; f=(tag&0x1FFFF)^((tag>>17)<<13); return b0, b0^f, tag
G=1<<21
def up(v): return (((v+G-1)&M32)>>21)&0x7FF
def val(f): return (f<<21)&M32
def sgn(v): v&=M32; return v-(1<<32) if v>>31 else v
def fmax(a,b):
    d=(b-a)&0x7FF; return b if 1<=d<=1023 else a
def scales(cws,sws):
    if cws==15 or sws==15: return 0,0
    return min(cws,14), min(sws,14)
def getf(e,lo): return (e>>lo)&0x7FF
def wcheck(e,dr,seq,ack,ln,win,flags,sws,epoch,tag,ccws):
    cside=(e>>48)&1; cws=(e>>44)&0xF
    sc_c,sc_s=scales(cws,sws)
    scx = sc_c if cside==dr else sc_s; scy = sc_c if cside!=dr else sc_s
    H=[getf(e,33),getf(e,11)]; E=[getf(e,22),getf(e,0)]
    X=dr; Y=1-dr
    fin=flags&1; ackf=(flags>>4)&1
    end=(seq+ln+fin)&M32
    mwx=65535<<scx; mwy=65535<<scy
    c1=sgn(seq-val(E[Y]))<=0
    c2=sgn(end-((val(H[X])-2*G-mwy)&M32))>=0
    c3=(not ackf) or sgn(ack-val(H[Y]))<=0
    c4=(not ackf) or sgn(ack-((val(H[Y])-2*G-mwx)&M32))>=0
    p=c1 and c2 and c3 and c4
    H2=list(H); E2=list(E)
    H2[X]=fmax(H[X],up(end))
    if ackf: E2[X]=fmax(E[X],up((ack+(win<<scx))&M32))
    u=e & ~((3<<49)|(0x7FF<<33)|(0x7FF<<22)|(0x7FF<<11)|0x7FF)
    u|=(epoch<<49)|(H2[0]<<33)|(E2[0]<<22)|(H2[1]<<11)|E2[1]
    fc,fs=scales(ccws,sws)
    Hf=[0,0];Ef=[0,0]
    Hf[X]=up(end); Ef[X]=up((ack+(win<<fc))&M32); Hf[Y]=up(ack); Ef[Y]=up((seq+(65535<<fs))&M32)
    fr=(tag<<51)|(epoch<<49)|(dr<<48)|(ccws<<44)|(Hf[0]<<33)|(Ef[0]<<22)|(Hf[1]<<11)|Ef[1]
    return int(p),u,fr
def rotl(v,n): return ((v<<n)|(v>>(32-n)))&M32
def cookie_mac(sip,dip,sp,dp,sec,slot,fields):
    m=[sp,dp,sip&0xFFFF,sip>>16,dip&0xFFFF,dip>>16,slot,fields]
    cw=words(sec,16)
    a=sum((m[2*i]^cw[2*i])*(m[2*i+1]^cw[2*i+1]) for i in range(4))&M32
    b=sum((m[2*i]^cw[8+2*i])*(m[2*i+1]^cw[9+2*i]) for i in range(4))&M32
    u=[a&0xFFFF,a>>16,b&0xFFFF,b>>16]
    e=((u[0]^cw[15])*(u[1]^cw[14])+(u[2]^cw[13])*(u[3]^cw[12]))&M32
    f=((u[0]^cw[11])*(u[2]^cw[10])+(u[1]^cw[9])*(u[3]^cw[8]))&M32
    g=((u[0]^cw[7])*(u[3]^cw[6])+(u[1]^cw[5])*(u[2]^cw[4]))&M32
    h=((u[1]^cw[3])*(u[0]^cw[2])+(u[3]^cw[1])*(u[2]^cw[0]))&M32
    return ((e^rotl(f,8)^rotl(g,16)^rotl(h,24))&M32)>>8
def cookie(sip,dip,sp,dp,ack,sc,sp_,scur,sprev,pv):
    c=(ack-1)&M32; cs=c>>30
    if cs==(scur&3): sec,slot=sc,scur
    elif pv and cs==(sprev&3): sec,slot=sp_,sprev
    else: return 0,(c>>24)&0xF
    return int(cookie_mac(sip,dip,sp,dp,sec,slot,(c>>24)&0x3F)==(c&0xFFFFFF)),(c>>24)&0xF
